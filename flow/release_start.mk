# Release 1.0's routed layout, rebuilt from its own commit as the start of the frozen comparison

.PHONY: release-1.0-start

RELEASE_START_COMMIT := c3eebf0
# The routed DEF of the release run, which the rebuild must equal byte for byte
RELEASE_START_DEF_MD5 := b02b2b36d0cedfef3a041b3f2623adb3
RELEASE_START_DIR := build/release_1_0
RELEASE_START_SRC := $(RELEASE_START_DIR)/src

release-1.0-start: $(RELEASE_START_DIR)/8_final.def

$(RELEASE_START_DIR)/inputs.stamp: FORCE
	@$(STAMP) $@ --set "commit=$(RELEASE_START_COMMIT)"

# The commit's tree alone, with a build folder of its own inside it, so that nothing of this checkout
# reaches the rebuild
$(RELEASE_START_SRC)/Makefile: $(RELEASE_START_DIR)/inputs.stamp
	@git cat-file -e "$(RELEASE_START_COMMIT)^{commit}" 2>/dev/null \
	    || { echo "release-1.0-start: commit $(RELEASE_START_COMMIT) is not in this clone's history"; exit 1; }
	rm -rf $(RELEASE_START_SRC) $(RELEASE_START_DIR)/src.tar
	git archive --format=tar -o $(RELEASE_START_DIR)/src.tar $(RELEASE_START_COMMIT)
	mkdir -p $(RELEASE_START_SRC)
	tar -xmf $(RELEASE_START_DIR)/src.tar -C $(RELEASE_START_SRC)
	rm $(RELEASE_START_DIR)/src.tar

# The export's own make decides what to redo. MAKEFLAGS is cleared to keep this make's command-line
# variables, such as a BACKEND_DIR meant for this checkout, out of the rebuild.
$(RELEASE_START_DIR)/8_final.def: $(RELEASE_START_SRC)/Makefile FORCE
	@echo "release-1.0-start: make gds in $(RELEASE_START_SRC) (commit $(RELEASE_START_COMMIT))"
	@MAKEFLAGS= $(MAKE) -C $(RELEASE_START_SRC) --no-print-directory gds > $(RELEASE_START_DIR)/gds.log 2>&1 \
	    || { tail -n 30 $(RELEASE_START_DIR)/gds.log; exit 1; }
	@cmp -s $(RELEASE_START_SRC)/build/route/8_final.def $@ || cp $(RELEASE_START_SRC)/build/route/8_final.def $@
	@cmp -s $(RELEASE_START_SRC)/build/route/8_final.odb $(RELEASE_START_DIR)/8_final.odb \
	    || cp $(RELEASE_START_SRC)/build/route/8_final.odb $(RELEASE_START_DIR)/8_final.odb
	@digest=$$(md5sum < $@ | cut -d' ' -f1); \
	if [ "$$digest" != "$(RELEASE_START_DEF_MD5)" ]; then \
	    echo "release-1.0-start: FAIL $@ has md5 $$digest, release 1.0's is $(RELEASE_START_DEF_MD5)"; \
	    rm -f $@; exit 1; \
	fi; \
	echo "release-1.0-start: PASS $@ equals release 1.0's routed DEF (md5 $$digest)"

.PHONY: pin-table

# The frozen pin table that flow/pins.tcl places from, written again from the rebuilt start. It is
# committed, so a rewrite that changes it shows in git.
pin-table: $(RELEASE_START_DIR)/8_final.def scripts/pin_table.py
	python3 scripts/pin_table.py $< $(RELEASE_START_COMMIT) flow/pins.tsv
