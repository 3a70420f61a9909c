# Figure tables of the integration notes, written from one sign-off run
#
#   make integration-tables SIGNOFF_RUN_DIR=DIR RUN_NAME=NAME [IR_SHIFT_REPORT=FILE] [TABLES_CONSTRAINTS=DIR]
#
# Each mode is timed at SS and FF in a session of its own on the run's database and parasitics,
# with the constraints that the run read; make -j2 runs two sessions at a time.

.PHONY: integration-tables

SIGNOFF_RUN_DIR ?= $(GRADE_BUILD)/signoff_full
RUN_NAME ?=
IR_SHIFT_REPORT ?= $(TESTS_DIR)/ir_shift/ir_shift.rpt
TABLES_CONSTRAINTS ?= constraints
TABLES_THREADS ?= 2
TABLES_DIR = build/integration/$(RUN_NAME)
TABLES_KIT_DIR := build/integration/kit
TABLES_OUT := doc/integration_tables.rst
TABLES_MODES := func shift capture
TABLES_SESSIONS = $(foreach mode,$(TABLES_MODES),$(foreach corner,SS FF,$(TABLES_DIR)/$(mode)_$(corner).tsv))

TABLES_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
TABLES_SEQ_LIBS := $(foreach corner,SS FF,$(foreach vt,LVT SLVT,$(TABLES_KIT_DIR)/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))
# $(call tables_liberty,CORNER)
tables_liberty = $(foreach vt,LVT SLVT,$(TABLES_KIT_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
    $(foreach group,INVBUF_$(vt)_$(1)_nldm_220122 SIMPLE_$(vt)_$(1)_nldm_211120 AO_$(vt)_$(1)_nldm_211120 \
    OA_$(vt)_$(1)_nldm_211120,$(TABLES_LIB_DIR)/asap7sc7p5t_$(group).lib.gz)) \
    $(foreach master,fakeram_256x64 fakeram7_256x34 fakeram7_256x32,$(TABLES_LIB_DIR)/$(master).lib)

# The clock gates' delay arcs unconditioned, as sign-off reads them
$(TABLES_SEQ_LIBS): tests/handoff/clock_gate_liberty.py
	mkdir -p $(@D)
	python3 tests/handoff/clock_gate_liberty.py $(TABLES_LIB_DIR)/$(notdir $@) $@

# The constraints must be those that the run read
$(TABLES_DIR)/constraints.checked: $(SIGNOFF_RUN_DIR)/report.json scripts/integration_tables.py FORCE
	@test -n "$(RUN_NAME)" || { echo "integration-tables: give RUN_NAME, the sign-off run's name"; exit 1; }
	mkdir -p $(@D)
	python3 scripts/integration_tables.py constraints $(SIGNOFF_RUN_DIR)/report.json $(TABLES_CONSTRAINTS) \
	    $(foreach mode,$(TABLES_MODES),eru_$(mode).sdc)
	touch $@

$(TABLES_SESSIONS): $(TABLES_DIR)/%.tsv: $(SIGNOFF_RUN_DIR)/report.json $(TABLES_SEQ_LIBS) scripts/integration_timing.tcl \
    | $(TABLES_DIR)/constraints.checked
	@echo "integration-tables: timing $* of $(RUN_NAME) in $(@D)/$*.log"
	@TABLES_THREADS=$(TABLES_THREADS) TABLES_LIBERTY="$(call tables_liberty,$(lastword $(subst _, ,$*)))" \
	    TABLES_DB=$(SIGNOFF_RUN_DIR)/layout/final.odb \
	    TABLES_SPEF=$(SIGNOFF_RUN_DIR)/parasitics/$(lastword $(subst _, ,$*)).spef \
	    TABLES_SDC=$(TABLES_CONSTRAINTS)/eru_$(firstword $(subst _, ,$*)).sdc \
	    TABLES_CHAINS=$(if $(filter func_SS,$*),1,0) TABLES_OUT=$@ \
	    openroad -no_init -no_splash -exit scripts/integration_timing.tcl > $(@D)/$*.log 2>&1 \
	    || { tail -n 20 $(@D)/$*.log; exit 1; }
	@grep -h '^integration_timing:' $(@D)/$*.log

integration-tables: $(TABLES_SESSIONS) scripts/integration_tables.py scripts/pin_table.py
	python3 scripts/integration_tables.py $(RUN_NAME) $(SIGNOFF_RUN_DIR) $(TABLES_DIR) $(IR_SHIFT_REPORT) $(TABLES_OUT)

# The changes between two releases' hand-off views, for the section Changes from release 1.0
#
#   make handoff-changes OLD_NAME=NAME OLD_HANDOFF=DIR OLD_SIGNOFF=DIR OLD_IR_SHIFT=FILE [NEW_NAME=NAME ...]
#
# The new side defaults to this checkout's own views, sign-off run and shift workload report.

.PHONY: handoff-changes

NEW_NAME ?= $(HANDOFF_RUN)
NEW_HANDOFF ?= $(HANDOFF_DIR)
NEW_SIGNOFF ?= $(HANDOFF_SIGNOFF)
NEW_IR_SHIFT ?= $(TESTS_DIR)/ir_shift/ir_shift.rpt
CHANGES_OUT ?= doc/handoff_changes.rst

handoff-changes: scripts/handoff_changes.py
	@test -n "$(OLD_NAME)" -a -n "$(OLD_HANDOFF)" -a -n "$(OLD_SIGNOFF)" -a -n "$(OLD_IR_SHIFT)" \
	    || { echo "handoff-changes: give OLD_NAME, OLD_HANDOFF, OLD_SIGNOFF and OLD_IR_SHIFT"; exit 1; }
	python3 scripts/handoff_changes.py $(OLD_NAME) $(OLD_HANDOFF) $(OLD_SIGNOFF) $(OLD_IR_SHIFT) \
	    $(NEW_NAME) $(NEW_HANDOFF) $(NEW_SIGNOFF) $(NEW_IR_SHIFT) $(CHANGES_OUT)

# The sessions of one corner given as the other's must be refused, since their figures are not the run's
.PHONY: integration-tables-negative
integration-tables-negative: $(TABLES_SESSIONS) scripts/integration_tables.py
	rm -rf $(TABLES_DIR)/negative
	mkdir -p $(TABLES_DIR)/negative
	cp $(TABLES_SESSIONS) $(addsuffix .sdc,$(TABLES_SESSIONS)) $(TABLES_DIR)/negative/
	cp $(TABLES_DIR)/func_FF.tsv $(TABLES_DIR)/negative/func_SS.tsv
	if python3 scripts/integration_tables.py $(RUN_NAME) $(SIGNOFF_RUN_DIR) $(TABLES_DIR)/negative $(IR_SHIFT_REPORT) \
	    $(TABLES_DIR)/negative/tables.rst > $(TABLES_DIR)/negative/tables.log 2>&1; \
	    then echo "integration-tables-negative: FF sessions given as SS were accepted"; exit 1; fi
	grep -q 'worst setup func SS: .* DIFFERS' $(TABLES_DIR)/negative/tables.log
	@echo "integration-tables-negative: FF sessions given as SS were refused"

# Views with a pin moved one track, host_valid's setup and tx_valid's clock-to-output 20 ps longer at SS
# must fail and show each change
.PHONY: handoff-changes-negative
handoff-changes-negative: scripts/handoff_changes.py tests/cases/handoff_damage.py
	@test -n "$(OLD_HANDOFF)" -a -n "$(OLD_SIGNOFF)" -a -n "$(OLD_IR_SHIFT)" \
	    || { echo "handoff-changes-negative: give OLD_HANDOFF, OLD_SIGNOFF and OLD_IR_SHIFT"; exit 1; }
	rm -rf build/handoff_changes_negative
	mkdir -p build/handoff_changes_negative
	cp $(OLD_HANDOFF)/eru_FF.lib build/handoff_changes_negative/
	python3 tests/cases/handoff_damage.py liberty $(OLD_HANDOFF)/eru_SS.lib build/handoff_changes_negative/eru_SS.lib
	python3 tests/cases/handoff_damage.py lef-pin $(OLD_HANDOFF)/eru.lef build/handoff_changes_negative/eru.lef
	if python3 scripts/handoff_changes.py old $(OLD_HANDOFF) $(OLD_SIGNOFF) $(OLD_IR_SHIFT) moved \
	    build/handoff_changes_negative $(OLD_SIGNOFF) $(OLD_IR_SHIFT) build/handoff_changes_negative/changes.rst \
	    > build/handoff_changes_negative/changes.log 2>&1; \
	    then echo "handoff-changes-negative: a moved pin was not found"; exit 1; fi
	grep -q '1: ``host_valid``' build/handoff_changes_negative/changes.rst
	grep -q '+20.00 (``host_valid``)' build/handoff_changes_negative/changes.rst
	grep -q '+20.00 (``tx_valid``)' build/handoff_changes_negative/changes.rst
	@echo "handoff-changes-negative: the moved pin and both longer arcs were found"

# Release 1.3's changes against release 1.2, one layout for both speed grades
#
#   make handoff-changes-1.3 GRADE=1094 HANDOFF_RUN=NAME
#
# Release 1.2's side is built by its own commit's make in its export (flow/releases.mk): the hand-off views
# and the shift workload of its ECO layout, and the storm's power and drop from the sign-off command's power
# and ir checks alone, under release 1.2's configuration. The new side is this checkout's views of both
# grades, the layout's own sign-off run (HANDOFF_SIGNOFF) and its shift workload.
.PHONY: handoff-changes-1.3

CHANGES_1.2_RUN := release-5
CHANGES_1.2_HANDOFF := $(RELEASE_1.2_SRC)/build/handoff
CHANGES_1.2_SIGNOFF := $(RELEASE_1.2_SRC)/build/signoff_power
CHANGES_1.2_IR_SHIFT := $(RELEASE_1.2_SRC)/build/eco/tests/ir_shift/ir_shift.rpt

$(CHANGES_1.2_HANDOFF)/manifest.txt: $(RELEASE_1.2_DIR)/routed.def
	$(RELEASE_MAKE) -C $(RELEASE_1.2_SRC) handoff HANDOFF_RUN=$(CHANGES_1.2_RUN) HANDOFF_THREADS=$(HANDOFF_THREADS)

$(CHANGES_1.2_IR_SHIFT): $(RELEASE_1.2_DIR)/routed.def
	$(RELEASE_MAKE) -C $(RELEASE_1.2_SRC) ir-shift TESTS_DIR=build/eco/tests IR_SHIFT_DB=build/eco/route/9_final.odb \
	    IR_SHIFT_SPEF=build/eco/route/9_final.spef IR_SHIFT_DEF=build/eco/route/9_final.def

$(CHANGES_1.2_SIGNOFF)/report.json: $(RELEASE_1.2_DIR)/routed.def
	cd $(RELEASE_1.2_SRC) && signoff run signoff/eru_eco.toml -j $(HANDOFF_THREADS) --only power,ir \
	    --out build/signoff_power

handoff-changes-1.3: $(CHANGES_1.2_HANDOFF)/manifest.txt $(CHANGES_1.2_IR_SHIFT) $(CHANGES_1.2_SIGNOFF)/report.json \
    handoff ir-shift scripts/handoff_changes.py
	@test "$(GRADE)" = 1094 || { echo "handoff-changes-1.3: release 1.3 is the 1.09375 GHz layout (GRADE=1094)"; exit 1; }
	python3 scripts/handoff_changes.py --target handoff-changes-1.3 --old-grade "937.5 MHz" \
	    --grade "_fast=1.09375 GHz" --grade "=937.5 MHz" $(CHANGES_1.2_RUN) $(CHANGES_1.2_HANDOFF) \
	    $(CHANGES_1.2_SIGNOFF) $(CHANGES_1.2_IR_SHIFT) $(NEW_NAME) $(NEW_HANDOFF) $(NEW_SIGNOFF) $(NEW_IR_SHIFT) \
	    doc/handoff_changes_1_3.rst
