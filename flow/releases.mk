# Releases 1.0, 1.1 and 1.2, each rebuilt from its own commit and checked against its routed DEF
#
# make release-1.X          exports the commit's tree to build/release_1_X/src, runs the commit's own make there
#                           and compares the routed DEF with the release run's md5
# make signoff-1.X          the same, then the commit's own make signoff (SIGNOFF_FLAGS passed on), which signs
#                           the release's layout off with the release's own configuration
# make release-1.X-run RELEASE_GOALS="..."
#                           any other goals of the commit's make, in its export (hand-off, reports)
#
# Each export holds the commit's tree alone, with a build folder of its own inside it, so that nothing of this
# checkout reaches the rebuild. MAKEFLAGS is cleared to keep this make's command-line variables out of it.
# GIT_DIR is this clone's repository, so that a release's make that exports an earlier release (1.1 and 1.2
# export 1.0 as their frozen start) finds the commit.

RELEASE_GIT_DIR := $(shell git rev-parse --absolute-git-dir 2>/dev/null)
RELEASE_MAKE = MAKEFLAGS= GIT_DIR=$(RELEASE_GIT_DIR) $(MAKE) --no-print-directory

# $(call release_rules,NAME,COMMIT,DEF_IN_EXPORT,DEF_MD5,BUILD_GOAL)
define release_rules
RELEASE_$(1)_DIR := build/release_$(subst .,_,$(1))
RELEASE_$(1)_SRC := $$(RELEASE_$(1)_DIR)/src

.PHONY: release-$(1) signoff-$(1) release-$(1)-run

release-$(1): $$(RELEASE_$(1)_DIR)/routed.def

$$(RELEASE_$(1)_DIR)/inputs.stamp: FORCE
	@mkdir -p $$(RELEASE_$(1)_DIR)
	@$$(STAMP) $$@ --set "commit=$(2)"

$$(RELEASE_$(1)_SRC)/Makefile: $$(RELEASE_$(1)_DIR)/inputs.stamp
	@git cat-file -e "$(2)^{commit}" 2>/dev/null \
	    || { echo "release-$(1): commit $(2) is not in this clone's history"; exit 1; }
	rm -rf $$(RELEASE_$(1)_SRC) $$(RELEASE_$(1)_DIR)/src.tar
	git archive --format=tar -o $$(RELEASE_$(1)_DIR)/src.tar $(2)
	mkdir -p $$(RELEASE_$(1)_SRC)
	tar -xmf $$(RELEASE_$(1)_DIR)/src.tar -C $$(RELEASE_$(1)_SRC)
	rm $$(RELEASE_$(1)_DIR)/src.tar

# The export's own make decides what to redo; the DEF is copied out only when its content changed
$$(RELEASE_$(1)_DIR)/routed.def: $$(RELEASE_$(1)_SRC)/Makefile FORCE
	@echo "release-$(1): make $(5) in $$(RELEASE_$(1)_SRC) (commit $(2))"
	@$$(RELEASE_MAKE) -C $$(RELEASE_$(1)_SRC) $(5) > $$(RELEASE_$(1)_DIR)/build.log 2>&1 \
	    || { tail -n 30 $$(RELEASE_$(1)_DIR)/build.log; exit 1; }
	@cmp -s $$(RELEASE_$(1)_SRC)/$(3) $$@ || cp $$(RELEASE_$(1)_SRC)/$(3) $$@
	@digest=$$$$(md5sum < $$@ | cut -d' ' -f1); \
	if [ "$$$$digest" != "$(4)" ]; then \
	    echo "release-$(1): FAIL $(3) has md5 $$$$digest, release $(1)'s is $(4)"; rm -f $$@; exit 1; \
	fi; \
	echo "release-$(1): PASS $(3) equals release $(1)'s routed DEF (md5 $$$$digest)"

# Sign-off of the rebuilt release with the configuration of its commit; the verdict is the commit's make's
signoff-$(1): $$(RELEASE_$(1)_DIR)/routed.def
	$$(RELEASE_MAKE) -C $$(RELEASE_$(1)_SRC) signoff SIGNOFF_FLAGS="$$(SIGNOFF_FLAGS)"

RELEASE_GOALS ?=
release-$(1)-run: $$(RELEASE_$(1)_DIR)/routed.def
	@test -n "$$(RELEASE_GOALS)" || { echo "release-$(1)-run: set RELEASE_GOALS"; exit 1; }
	$$(RELEASE_MAKE) -C $$(RELEASE_$(1)_SRC) $$(RELEASE_GOALS)
endef

# Release 1.0: run release-1 at commit c3eebf0
$(eval $(call release_rules,1.0,c3eebf0,build/route/8_final.def,b02b2b36d0cedfef3a041b3f2623adb3,gds))
# Release 1.1: the new power grid, runs route-7 and signoff-7 at commit b9d98a4
$(eval $(call release_rules,1.1,b9d98a4,build/route/8_final.def,8bd105e96b82c922b5fe8d1631819c41,gds))
# Release 1.2: the quiesce ECO on release 1.1's layout, run release-5 at commit 4d109cf
$(eval $(call release_rules,1.2,4d109cf,build/eco/route/9_final.def,adbb6ea2655603c805b09aa0c9defe43,eco-gds))

# Release 1.0's routed layout is the frozen start of the tree's own layouts (pins, pin order, outline, M9)
RELEASE_START_DIR := $(RELEASE_1.0_DIR)
.PHONY: release-1.0-start pin-table
release-1.0-start: release-1.0
	@cmp -s $(RELEASE_START_DIR)/routed.def $(RELEASE_START_DIR)/8_final.def \
	    || cp $(RELEASE_START_DIR)/routed.def $(RELEASE_START_DIR)/8_final.def
	@cmp -s $(RELEASE_1.0_SRC)/build/route/8_final.odb $(RELEASE_START_DIR)/8_final.odb \
	    || cp $(RELEASE_1.0_SRC)/build/route/8_final.odb $(RELEASE_START_DIR)/8_final.odb

$(RELEASE_START_DIR)/8_final.def: release-1.0-start

# The frozen pin table that flow/pins.tcl places from, written again from the rebuilt start. It is
# committed, so a rewrite that changes it shows in git.
pin-table: release-1.0-start scripts/pin_table.py
	python3 scripts/pin_table.py $(RELEASE_START_DIR)/8_final.def c3eebf0 flow/pins.tsv

# The tree's synthesis at 937.5 MHz against release 1.2's: the commit's own make synthesizes its patched RTL
# in the export, and the two netlists must be equal byte for byte. This held up to commit 254902a, release
# 1.3's first layout; the RTL repairs after it change the synthesis, so CI no longer runs it.
.PHONY: synth-equals-1.2 synth-equals-1.2-negative
RELEASE_1.2_SYNTH := $(RELEASE_1.2_SRC)/build/eco/synth/eru.v

$(RELEASE_1.2_SYNTH): $(RELEASE_1.2_SRC)/Makefile
	$(RELEASE_MAKE) -C $(RELEASE_1.2_SRC) eco-synth > $(RELEASE_1.2_DIR)/synth.log 2>&1 \
	    || { tail -n 30 $(RELEASE_1.2_DIR)/synth.log; exit 1; }

synth-equals-1.2: $(RELEASE_1.2_SYNTH) build/synth/eru.v
	@test "$(GRADE)" = 937 || { echo "synth-equals-1.2: the comparison is at 937.5 MHz (GRADE=937)"; exit 1; }
	@if cmp -s build/synth/eru.v $(RELEASE_1.2_SYNTH); then \
	    echo "synth-equals-1.2: PASS build/synth/eru.v equals release 1.2's synthesis (md5 $$(md5sum < $< | cut -c1-8))"; \
	else echo "synth-equals-1.2: FAIL build/synth/eru.v differs from release 1.2's synthesis"; exit 1; fi

# Bad input: release 1.2's netlist with one gate changed must be found different
synth-equals-1.2-negative: $(RELEASE_1.2_SYNTH)
	python3 tests/cases/netlist_damage.py $(RELEASE_1.2_SYNTH) $(RELEASE_1.2_DIR)/damaged.v
	@if cmp -s $(RELEASE_1.2_DIR)/damaged.v $(RELEASE_1.2_SYNTH); then \
	    echo "synth-equals-1.2-negative: the damaged netlist compared equal"; exit 1; fi
	@echo "synth-equals-1.2-negative: the damaged netlist differs, as it must"
