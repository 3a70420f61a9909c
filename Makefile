# Fulgurite ERU build
#
# Each stage keeps a content stamp of its inputs and settings (scripts/stamp.py), so a stage is
# redone when what it reads changes, not when a file's date does. Output goes under build/ only.

SHELL := /bin/sh
.DELETE_ON_ERROR:
.PHONY: all synth equivalence signoff-early clean FORCE

all: synth

include tools/tools.mk
include tools/sim.mk

STAMP := python3 scripts/stamp.py

# Speed grade of the tree's own build: 937 (937.5 MHz, under build/) or 1094 (1.09375 GHz, under build/fast/).
# The grade chooses the design JSON (its clk period), the flow and functional constraints and the build folders.
GRADE ?= 937
ifeq ($(GRADE),937)
GRADE_BUILD := build
GRADE_SUFFIX :=
else ifeq ($(GRADE),1094)
GRADE_BUILD := build/fast
GRADE_SUFFIX := _fast
else
$(error GRADE is 937 or 1094, not $(GRADE))
endif
GRADE_CONFIG := signoff/eru$(GRADE_SUFFIX).toml
FUNC_SDC := constraints/eru_func$(GRADE_SUFFIX).sdc

DESIGN ?= design$(GRADE_SUFFIX).json
RTL_FILES := $(shell python3 scripts/design_files.py $(DESIGN))
CONSTRAINTS := $(wildcard constraints/*.sdc)

# Leave empty to build the RTL's own TRACKER_DEPTH; set it only for trial builds
TRACKER_DEPTH ?=

# Synthesis
SYNTH_DIR := $(GRADE_BUILD)/synth
SYNTH_SDC := constraints/eru_flow$(GRADE_SUFFIX).sdc

synth: $(SYNTH_DIR)/eru.v

$(SYNTH_DIR)/inputs.stamp: FORCE
	@$(STAMP) $@ --set "tool=$(SYNTH_VERSION)" --set "tracker_depth=$(TRACKER_DEPTH)" --set "sdc=$(SYNTH_SDC)" \
	    $(DESIGN) $(RTL_FILES) $(CONSTRAINTS) /opt/signoff/sdc.tcl $(SYNTH_TOOL_FILES)

$(SYNTH_DIR)/files.f: $(SYNTH_DIR)/inputs.stamp
	python3 scripts/design_files.py $(DESIGN) > $@

# The netlist is replaced only when its content changes, so the layout stages that read it by date
# rerun only then
$(SYNTH_DIR)/synth.done: $(SYNTH_DIR)/inputs.stamp $(SYNTH_DIR)/files.f
	rm -rf $(SYNTH_DIR)/run
	$(SYNTH_RUN) files=$(SYNTH_DIR)/files.f out=$(SYNTH_DIR)/run sdc=$(SYNTH_SDC) \
	    $(if $(TRACKER_DEPTH),tracker_depth=$(TRACKER_DEPTH)) > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E '^(cells|registers|area|worst slack) ' $(SYNTH_DIR)/synth.log
	rm -rf $(SYNTH_DIR)/stages
	mv $(SYNTH_DIR)/run/stages $(SYNTH_DIR)/stages
	cmp -s $(SYNTH_DIR)/run/eru.v $(SYNTH_DIR)/eru.v || cp $(SYNTH_DIR)/run/eru.v $(SYNTH_DIR)/eru.v
	touch $@

$(SYNTH_DIR)/eru.v: $(SYNTH_DIR)/synth.done
	@test -f $@

# Equivalence of the synthesized netlist with the RTL
EQ_DIR := $(GRADE_BUILD)/equivalence

equivalence: $(EQ_DIR)/passed

$(EQ_DIR)/inputs.stamp: $(SYNTH_DIR)/eru.v FORCE
	@$(STAMP) $@ --set "tool=$(EQ_VERSION)" --set "tracker_depth=$(TRACKER_DEPTH)" \
	    $(SYNTH_DIR)/eru.v $(DESIGN) $(RTL_FILES) $(EQ_TOOL_FILES)

$(EQ_DIR)/passed: $(EQ_DIR)/inputs.stamp
	rm -f $@
	$(EQ_RUN) $(SYNTH_DIR)/eru.v $(SYNTH_DIR)/stages $(SYNTH_DIR)/files.f $(EQ_DIR)/run $(TRACKER_DEPTH)
	touch $@

# Early sign-off of the constraints on the synthesized netlist
signoff-early: $(SYNTH_DIR)/eru.v
	signoff run $(GRADE_CONFIG) --early $(SYNTH_DIR)/eru.v --out $(GRADE_BUILD)/signoff_early

clean:
	rm -rf $(SYNTH_DIR) $(EQ_DIR) $(GRADE_BUILD)/signoff_early

FORCE:

# Protocol models, outside CI
-include model/model.mk

# Floorplan and placement stages
include flow/layout.mk

# Clock trees, routing and GDS
include flow/backend.mk

# Hand-off views for chip integration and the checks of the abstract
include flow/handoff.mk

# Releases 1.0, 1.1 and 1.2, each rebuilt from its own commit and checked against its routed DEF
include flow/releases.mk

# Figure tables of the integration notes from a sign-off run, and the changes between two releases' views
include flow/integration.mk

# Floorplan, scan and threshold-voltage targets held on the placed design
include flow/check.mk

# Own simulation checks: scan shift and four-state reset
include tests/tests.mk

# Static IR drop of the shift workload on the final layout
include tests/ir.mk

# Equivalence of the scan netlist at the floorplan stage with the RTL
EQ_FLOORPLAN_DIR := $(GRADE_BUILD)/equivalence_floorplan

equivalence-floorplan: $(EQ_FLOORPLAN_DIR)/passed

$(EQ_FLOORPLAN_DIR)/netlist.v: $(LAYOUT_DIR)/1_floorplan.odb tests/scan/write_netlist.tcl
	mkdir -p $(EQ_FLOORPLAN_DIR)
	NETLIST_DB=$< NETLIST_OUT=$@ $(PNR_RUN) -threads 4 tests/scan/write_netlist.tcl > $(EQ_FLOORPLAN_DIR)/netlist.log 2>&1 \
	    || { tail -n 20 $(EQ_FLOORPLAN_DIR)/netlist.log; exit 1; }

$(EQ_FLOORPLAN_DIR)/passed: $(EQ_FLOORPLAN_DIR)/netlist.v $(SYNTH_DIR)/files.f $(EQ_PLACED_TOOL_FILES)
	rm -f $@
	$(EQ_PLACED_RUN) $(EQ_FLOORPLAN_DIR)/netlist.v $(SYNTH_DIR)/stages $(SYNTH_DIR)/files.f $(EQ_FLOORPLAN_DIR)/run $(TRACKER_DEPTH)
	touch $@

# Equivalence of the stitched, placed netlist, the last of the CI flow, with the RTL. The first core
# clock edge after power-up counts as power-up, because the group gates' latches start at any value.
EQ_STITCHED_DIR := $(GRADE_BUILD)/equivalence_stitched

equivalence-stitched: $(EQ_STITCHED_DIR)/passed

$(EQ_STITCHED_DIR)/netlist.v: $(LAYOUT_DIR)/4_dpl.odb tests/scan/write_netlist.tcl
	mkdir -p $(EQ_STITCHED_DIR)
	NETLIST_DB=$< NETLIST_OUT=$@ $(PNR_RUN) -threads 4 tests/scan/write_netlist.tcl > $(EQ_STITCHED_DIR)/netlist.log 2>&1 \
	    || { tail -n 20 $(EQ_STITCHED_DIR)/netlist.log; exit 1; }

$(EQ_STITCHED_DIR)/passed: $(EQ_STITCHED_DIR)/netlist.v $(SYNTH_DIR)/files.f $(EQ_PLACED_TOOL_FILES) tools/tools.mk
	rm -f $@
	$(EQ_STITCHED_RUN) $(EQ_STITCHED_DIR)/netlist.v $(SYNTH_DIR)/stages $(SYNTH_DIR)/files.f $(EQ_STITCHED_DIR)/run \
	    $(TRACKER_DEPTH)
	touch $@

# Bad input: one gate in front of a port register changed to another function must be found different
equivalence-stitched-negative: $(EQ_STITCHED_DIR)/netlist.v $(SYNTH_DIR)/files.f
	python3 tests/cases/netlist_damage.py $< $(EQ_STITCHED_DIR)/damaged.v
	$(EQ_STITCHED_NEGATIVE_RUN) $(EQ_STITCHED_DIR)/damaged.v $(SYNTH_DIR)/stages $(SYNTH_DIR)/files.f \
	    $(EQ_STITCHED_DIR)/negative $(TRACKER_DEPTH)

# Continuous integration: the README's test command
#
# The layout steps run on the 1.09375 GHz build, release 1.3's layout. The steps run in four lanes side by side. The placement is built
# first and alone, since the layout lanes and the bench floors read it; the function lane needs no layout
# and starts with it. No two lanes write the same files.
CI_DIR := build/ci
CI_GRADE := 1094
CI_FIRST := place
CI_LANE_FUNCTION := bench-period mutant-cases alive-late four-state four-state-negative
CI_LANE_FLOORS := signoff-function bench-fast
CI_LANE_LAYOUT := signoff-placed check-floorplan check-floorplan-negative pins-negative check-vt check-vt-negative \
    scan-shift scan-shift-negative
CI_LANE_EQUIVALENCE := grade-design grade-design-negative equivalence equivalence-floorplan equivalence-stitched \
    equivalence-stitched-negative
CI_STEPS := $(CI_LANE_FUNCTION) $(CI_FIRST) $(CI_LANE_FLOORS) $(CI_LANE_LAYOUT) $(CI_LANE_EQUIVALENCE)

# The bench's check floors are goals of both grades' limits, judged with the die area that the placement
# check measures, so both bench runs also read the detail-placed DEF of the 1.09375 GHz build
FLOORS_DEF := build/fast/place/4_dpl.def

.PHONY: check signoff-function bench-fast bench-period signoff-placed equivalence-floorplan equivalence-stitched equivalence-stitched-negative

signoff-function: $(FLOORS_DEF)
	signoff run signoff/eru.toml --only lock,design,bench,placement,goals,mutants,coverage -D def=$(FLOORS_DEF) \
	    --out build/signoff_function

# The faster grade's design JSON is the 937.5 MHz one with only its clock and flow constraints changed. The bad
# input drops the last bench run from a copy.
.PHONY: grade-design grade-design-negative
grade-design: scripts/check_grade_design.py design.json design_fast.json
	python3 scripts/check_grade_design.py design.json design_fast.json

grade-design-negative: scripts/check_grade_design.py design.json design_fast.json
	@mkdir -p build/grade_design
	python3 -c 'import json, sys; d = json.load(open("design_fast.json")); d["bench"]["plusargs"].pop(); \
	    json.dump(d, open("build/grade_design/damaged.json", "w"), indent=2)'
	@if python3 scripts/check_grade_design.py design.json build/grade_design/damaged.json; then \
	    echo "grade-design-negative: a fast design JSON with a run dropped passed"; exit 1; fi
	@echo "grade-design-negative: the damaged fast design JSON was rejected"

# The bench at the 1.09375 GHz grade's period, on that grade's configuration
bench-fast: $(FLOORS_DEF)
	signoff run signoff/eru_fast.toml --only lock,design,bench,placement,goals -D def=$(FLOORS_DEF) \
	    --out build/fast/signoff_bench

# The bench at a core period of neither grade, on the 937.5 MHz configuration. 0.98 ns does not divide
# 10 ns, so the clk phase against pclk moves from release to release (at 1.0 ns it never would).
PERIOD ?= 0.98
BENCH_PERIOD_DIR := build/bench_$(PERIOD)

bench-period: scripts/period_design.py $(DESIGN)
	mkdir -p $(BENCH_PERIOD_DIR)
	python3 scripts/period_design.py design.json $(PERIOD) $(BENCH_PERIOD_DIR)/design.json
	signoff run signoff/eru.toml --only lock,design,bench -D design=$(BENCH_PERIOD_DIR)/design.json \
	    --out $(BENCH_PERIOD_DIR)/signoff

signoff-placed: $(LAYOUT_DIR)/4_dpl.odb
	signoff run $(GRADE_CONFIG) --early $(LAYOUT_DIR)/4_dpl.def --out $(GRADE_BUILD)/signoff_early_placed

# $(call ci_lane,STEPS): runs each step in turn at CI_GRADE, its log and result in CI_DIR
ci_lane = for step in $(1); do \
        start=$$(date +%s); \
        if $(MAKE) --no-print-directory $$step GRADE=$(CI_GRADE) > $(CI_DIR)/$$step.log 2>&1; then result=PASS; else result=FAIL; fi; \
        echo "$$result $$(( $$(date +%s) - start ))" > $(CI_DIR)/$$step.result; \
    done

check:
	@rm -rf $(CI_DIR); mkdir -p $(CI_DIR)
	@start=$$(date +%s); \
	( $(call ci_lane,$(CI_LANE_FUNCTION)) ) & function_lane=$$!; \
	$(call ci_lane,$(CI_FIRST)); \
	( $(call ci_lane,$(CI_LANE_FLOORS)) ) & floors_lane=$$!; \
	( $(call ci_lane,$(CI_LANE_LAYOUT)) ) & layout_lane=$$!; \
	( $(call ci_lane,$(CI_LANE_EQUIVALENCE)) ) & equivalence_lane=$$!; \
	wait $$function_lane $$floors_lane $$layout_lane $$equivalence_lane; \
	passed=0; failed=0; failures=""; \
	for step in $(CI_STEPS); do \
	    if [ -f $(CI_DIR)/$$step.result ]; then read result seconds < $(CI_DIR)/$$step.result; \
	    else result=FAIL; seconds=0; fi; \
	    echo "check: $$result $$step ($$seconds s)"; \
	    if [ "$$result" = PASS ]; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); failures="$$failures $$step"; tail -n 25 $(CI_DIR)/$$step.log; fi; \
	done; \
	echo "check: failed:$${failures:- none}"; \
	echo "check: $$(( $$(date +%s) - start )) s in all"; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Sign-off. make signoff signs off release 1.3's layout under both grades' limits (signoff-1.3); releases 1.2,
# 1.1 and 1.0 are signed off from their commits by signoff-1.2, signoff-1.1 and signoff-1.0 (flow/releases.mk).
# make signoff-tree signs off the tree's own layout of the chosen GRADE with that grade's configuration, then
# runs the project's own scripts on it; outside CI, its failures are the next work.
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv
SIGNOFF_FLAGS ?=
SIGNOFF_STEPS := group-skew group-skew-negative final-floorplan final-vt final-scan-shift four-state \
    ir-shift ir-shift-negative

.PHONY: signoff signoff-tree final-floorplan final-vt final-scan-shift

# $(call signoff_own_steps,STEPS,MAKE_VARIABLES,LOG_PREFIX,REPORTS): the own scripts, then the verdict of each
# sign-off report
signoff_own_steps = mkdir -p $(CI_DIR); failed=0; \
	for step in $(1); do \
	    if $(MAKE) --no-print-directory $$step $(2) > $(CI_DIR)/$(3)$$step.log 2>&1; then echo "signoff: PASS $$step"; \
	    else failed=$$((failed + 1)); echo "signoff: FAIL $$step"; tail -n 15 $(CI_DIR)/$(3)$$step.log; fi; \
	done; \
	verdicts=PASS; \
	for report in $(4); do \
	    verdict=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' $$report 2>/dev/null); \
	    echo "signoff: verdict $${verdict:-missing} in $$report"; \
	    test "$$verdict" = PASS || verdicts=FAIL; \
	done; \
	echo "signoff: $$failed own scripts failed"; \
	test $$failed -eq 0 && test "$$verdicts" = PASS

signoff: signoff-1.3

# Release 1.3: the 1.09375 GHz build's layout, signed off under the faster grade's limits and under the
# 937.5 MHz grade's (signoff/eru_bin937.toml), so that one GDS serves both, then the own scripts on it
.PHONY: signoff-1.3
signoff-1.3:
	$(MAKE) --no-print-directory gds release-1.0-start GRADE=1094
	signoff run signoff/eru_fast.toml $(SIGNOFF_FLAGS) --out build/fast/signoff_full || true
	signoff run signoff/eru_bin937.toml $(SIGNOFF_FLAGS) --out build/fast/signoff_bin937 || true
	@$(call signoff_own_steps,$(SIGNOFF_STEPS) four-state-netlist,GRADE=1094,signoff_1.3_,\
	    build/fast/signoff_full/report.json build/fast/signoff_bin937/report.json)

signoff-tree: gds release-1.0-start
	signoff run $(GRADE_CONFIG) $(SIGNOFF_FLAGS) --out $(GRADE_BUILD)/signoff_full || true
	@$(call signoff_own_steps,$(SIGNOFF_STEPS) four-state-netlist,GRADE=$(GRADE),signoff_$(GRADE)_,$(GRADE_BUILD)/signoff_full/report.json)

# The final layout that the own scripts read
FINAL_DB ?= $(BACKEND_DIR)/8_final.odb
FINAL_CHAINS ?= $(LAYOUT_DIR)/scan_chains.rpt

final-floorplan: $(FINAL_DB) flow/check_floorplan.tcl flow/pin_table.tcl flow/pins.tsv
	mkdir -p $(CHECK_DIR)
	CHECK_DB=$(FINAL_DB) CHECK_CHAINS=$(FINAL_CHAINS) CHECK_SETUP=flow/setup.tcl \
	    $(PNR_RUN) flow/check_floorplan.tcl > $(CHECK_DIR)/final_floorplan.log 2>&1 \
	    || { grep check_floorplan: $(CHECK_DIR)/final_floorplan.log; exit 1; }
	@grep -h check_floorplan: $(CHECK_DIR)/final_floorplan.log

final-vt: $(FINAL_DB) flow/check_vt.tcl
	mkdir -p $(CHECK_DIR)
	CHECK_DB=$(FINAL_DB) $(PNR_RUN) flow/check_vt.tcl > $(CHECK_DIR)/final_vt.log 2>&1 \
	    || { grep check_vt: $(CHECK_DIR)/final_vt.log; exit 1; }
	@grep -h check_vt: $(CHECK_DIR)/final_vt.log

final-scan-shift: $(FINAL_DB)
	$(MAKE) --no-print-directory scan-shift SCAN_DB=$(FINAL_DB) SCAN_REPORT=$(FINAL_CHAINS) SCAN_DIR=$(TESTS_DIR)/scan_final
