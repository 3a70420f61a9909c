# ECO layout stages on release 1.1's routed database: the edit (cones, sweep, clock leaves, scan, placement)
# and the repair of the touched paths
#
# Both stages keep a content stamp of what they read, so they rerun when the start layout, the patch,
# the scripts or the constraints change, not when a file's date does.

.PHONY: eco-edit eco-repair eco-equivalence-edit eco-equivalence-repair

ECO_ROUTE_DIR := $(ECO_DIR)/route
ECO_START_DB := $(BACKEND_DIR)/8_final.odb
ECO_START_DEF := $(BACKEND_DIR)/8_final.def
ECO_START_SPEF := $(BACKEND_DIR)/8_final.spef
# Release 1.1's routed DEF, as in its route run
ECO_START_MD5 := 8bd105e96b82c922b5fe8d1631819c41
ECO_SCAN_PLAN := $(ECO_DIR)/scan_plan.rpt

# $(call eco_stage,SCRIPT,LOG,INPUT_DB,MORE_ENV): runs a stage, prints its summary lines and time
eco_stage = mkdir -p $(ECO_ROUTE_DIR); start=$$(date +%s); \
    LAYOUT_THREADS=$(BACKEND_THREADS) STAGE_DIR=$(ECO_ROUTE_DIR) REPORT_DIR=$(ECO_ROUTE_DIR) STAGE_INPUT_DB=$(3) $(4) \
    $(PNR_RUN) -log $(ECO_ROUTE_DIR)/$(2).log $(1) > /dev/null 2>&1 \
    || { grep -hE '^eco_' $(ECO_ROUTE_DIR)/$(2).log | tail -n 20; tail -n 20 $(ECO_ROUTE_DIR)/$(2).log; exit 1; }; \
    echo "$(2): $$(( $$(date +%s) - start )) s"

eco-edit: $(ECO_ROUTE_DIR)/9_1_edit.odb

eco-repair: $(ECO_ROUTE_DIR)/9_2_repair.odb

# The chain report and the SPEF come with the start layout, so they are hashed but not named as targets
ECO_EDIT_INPUTS := flow/eco_edit.tcl flow/corner_setup.tcl flow/clock_taps.tcl flow/scan_rules.tcl \
    $(wildcard constraints/*.sdc) /opt/signoff/sdc.tcl

$(ECO_ROUTE_DIR)/9_1_edit.stamp: $(ECO_START_DB) $(ECO_CONES) FORCE
	@mkdir -p $(ECO_ROUTE_DIR)
	@$(STAMP) $@ --set "tool=$(PNR_VERSION)" --set "threads=$(BACKEND_THREADS)" --set "start_md5=$(ECO_START_MD5)" \
	    $(ECO_START_DB) $(ECO_START_DEF) $(LAYOUT_DIR)/scan_chains.rpt $(ECO_CONES) eco/changed_registers.txt \
	    $(ECO_EDIT_INPUTS)

$(ECO_ROUTE_DIR)/9_1_edit.odb: $(ECO_ROUTE_DIR)/9_1_edit.stamp
	@$(call eco_stage,flow/eco_edit.tcl,9_1_edit,$(ECO_START_DB),CORNER=SS MODE_SDC=constraints/eru_shift.sdc \
	    ECO_START_DEF=$(ECO_START_DEF) ECO_START_MD5=$(ECO_START_MD5) ECO_CONES=$(ECO_CONES) \
	    ECO_CHANGED_REGISTERS=eco/changed_registers.txt ECO_SCAN_REPORT=$(LAYOUT_DIR)/scan_chains.rpt \
	    ECO_SCAN_PLAN=$(ECO_SCAN_PLAN))
	@grep -hE '^eco_edit: (patch|[0-9]+ (cells|dead|fill|flops|scan)|scan plan|16 chains of|changes)' $(ECO_ROUTE_DIR)/9_1_edit.log

# Repair: setup and hold of every sign-off mode at SS, then hold at FF, each mode and corner in a session
# of its own. The sessions before and after time the flow's constraints too, which the release's own
# repair used, and write the table 9_2_repair_timing.rpt.
ECO_REPAIR_STEPS := func:SS shift:SS capture:SS func:FF shift:FF capture:FF
ECO_REPORT_STEPS := $(ECO_REPAIR_STEPS) flow:SS flow:FF
# Margins at placement estimates over sign-off's derates and uncertainties
ECO_SETUP_MARGIN_PS := 20
ECO_HOLD_MARGIN_PS := 10
ECO_REPAIR_INPUTS := flow/eco_repair.tcl flow/corner_setup.tcl flow/clock_taps.tcl $(wildcard constraints/*.sdc) \
    /opt/signoff/sdc.tcl
ECO_REPAIR_ENV = ECO_START_SPEF=$(ECO_START_SPEF) ECO_SETUP_MARGIN_PS=$(ECO_SETUP_MARGIN_PS) \
    ECO_HOLD_MARGIN_PS=$(ECO_HOLD_MARGIN_PS)

$(ECO_ROUTE_DIR)/9_2_repair.stamp: $(ECO_ROUTE_DIR)/9_1_edit.odb FORCE
	@$(STAMP) $@ --set "tool=$(PNR_VERSION)" --set "threads=$(BACKEND_THREADS)" --set "steps=$(ECO_REPAIR_STEPS)" \
	    --set "margins=$(ECO_SETUP_MARGIN_PS) $(ECO_HOLD_MARGIN_PS)" $(ECO_ROUTE_DIR)/9_1_edit.odb \
	    $(ECO_ROUTE_DIR)/9_1_edit_changes.rpt $(ECO_ROUTE_DIR)/9_1_edit_nets.rpt $(ECO_START_SPEF) $(ECO_REPAIR_INPUTS)

# $(call eco_timing,DB,LABEL): times each report step on a database
eco_timing = for step in $(ECO_REPORT_STEPS); do \
        mode=$${step%%:*}; corner=$${step\#\#*:}; \
        $(call eco_stage,flow/eco_repair.tcl,9_2_$(2)_$${mode}_$$corner,$(1),CORNER=$$corner \
            MODE_SDC=constraints/eru_$$mode.sdc ECO_STEP=$${mode}_$$corner ECO_REPAIR=0 ECO_REPORT_LABEL=$(2) \
            $(ECO_REPAIR_ENV)); \
    done

$(ECO_ROUTE_DIR)/9_2_repair.odb: $(ECO_ROUTE_DIR)/9_2_repair.stamp
	@rm -f $(ECO_ROUTE_DIR)/9_2_*.txt
	@began=$$(date +%s); \
	$(call eco_timing,$(ECO_ROUTE_DIR)/9_1_edit.odb,before); \
	input=9_1_edit; \
	for step in $(ECO_REPAIR_STEPS); do \
	    mode=$${step%%:*}; corner=$${step##*:}; name=9_2_$${mode}_$$corner; \
	    $(call eco_stage,flow/eco_repair.tcl,$$name,$(ECO_ROUTE_DIR)/$$input.odb,CORNER=$$corner \
	        MODE_SDC=constraints/eru_$$mode.sdc ECO_STEP=$${mode}_$$corner ECO_REPAIR=1 ECO_OUTPUT=$$name \
	        $(ECO_REPAIR_ENV)); \
	    grep -h "^eco_repair: $${mode}_$$corner: [0-9]* cells added" $(ECO_ROUTE_DIR)/$$name.log; \
	    input=$$name; \
	done; \
	for kind in odb def; do cp $(ECO_ROUTE_DIR)/$$input.$$kind $(ECO_ROUTE_DIR)/9_2_repair.$$kind.tmp; done; \
	for log in changes nets; do \
	    cp $(ECO_ROUTE_DIR)/$${input}_$$log.rpt $(ECO_ROUTE_DIR)/9_2_repair_$$log.rpt; \
	    cp $(ECO_ROUTE_DIR)/$${input}_$$log.rpt $(ECO_ROUTE_DIR)/eco_$$log.rpt; \
	done; \
	mv $(ECO_ROUTE_DIR)/9_2_repair.def.tmp $(ECO_ROUTE_DIR)/9_2_repair.def; \
	mv $(ECO_ROUTE_DIR)/9_2_repair.odb.tmp $@; \
	$(call eco_timing,$@,after); \
	{ echo "Worst slack in ps at placement estimates, release 1.1's SPEF on untouched nets: of all paths, of the"; \
	  echo "endpoints behind the ECO, and of the touched paths among them (those through a new cell, a touched"; \
	  echo "net or a new or moved flop), on 9_1_edit (before) and 9_2_repair (after)"; \
	  printf '%-10s %-8s %9s %9s %9s %9s %9s %9s %9s\n' step when setup hold endpoints "setup" "hold" \
	      "setup" "hold"; \
	  printf '%-10s %-8s %19s %9s %19s %19s\n' "" "" "all paths" "" "behind the ECO" "touched paths"; \
	  for label in before after; do \
	      for step in $(ECO_REPORT_STEPS); do cat $(ECO_ROUTE_DIR)/9_2_timing_$${label}_$${step%%:*}_$${step##*:}.txt; done; \
	  done; } > $(ECO_ROUTE_DIR)/9_2_repair_timing.rpt; \
	cat $(ECO_ROUTE_DIR)/9_2_repair_timing.rpt; \
	echo "9_2_repair: $$(( $$(date +%s) - began )) s"

# Equivalence of the edited and the repaired netlists with the patched RTL, scan held off, as for the
# stitched placement
ECO_EQ_EDIT_DIR := $(ECO_ROUTE_DIR)/equivalence_edit
ECO_EQ_REPAIR_DIR := $(ECO_ROUTE_DIR)/equivalence_repair

eco-equivalence-edit: $(ECO_EQ_EDIT_DIR)/passed

eco-equivalence-repair: $(ECO_EQ_REPAIR_DIR)/passed

$(ECO_EQ_EDIT_DIR)/netlist.v: $(ECO_ROUTE_DIR)/9_1_edit.odb tests/scan/write_netlist.tcl
	mkdir -p $(ECO_EQ_EDIT_DIR)
	NETLIST_DB=$< NETLIST_OUT=$@ $(PNR_RUN) -threads 4 tests/scan/write_netlist.tcl > $(ECO_EQ_EDIT_DIR)/netlist.log 2>&1 \
	    || { tail -n 20 $(ECO_EQ_EDIT_DIR)/netlist.log; exit 1; }

$(ECO_EQ_EDIT_DIR)/passed: $(ECO_EQ_EDIT_DIR)/netlist.v $(ECO_SYNTH_DIR)/eru.v $(EQ_PLACED_TOOL_FILES) tools/tools.mk
	rm -f $@
	$(EQ_STITCHED_RUN) $(ECO_EQ_EDIT_DIR)/netlist.v $(ECO_SYNTH_DIR)/stages $(ECO_SYNTH_DIR)/files.f $(ECO_EQ_EDIT_DIR)/run
	touch $@

$(ECO_EQ_REPAIR_DIR)/netlist.v: $(ECO_ROUTE_DIR)/9_2_repair.odb tests/scan/write_netlist.tcl
	mkdir -p $(ECO_EQ_REPAIR_DIR)
	NETLIST_DB=$< NETLIST_OUT=$@ $(PNR_RUN) -threads 4 tests/scan/write_netlist.tcl > $(ECO_EQ_REPAIR_DIR)/netlist.log 2>&1 \
	    || { tail -n 20 $(ECO_EQ_REPAIR_DIR)/netlist.log; exit 1; }

$(ECO_EQ_REPAIR_DIR)/passed: $(ECO_EQ_REPAIR_DIR)/netlist.v $(ECO_SYNTH_DIR)/eru.v $(EQ_PLACED_TOOL_FILES) tools/tools.mk
	rm -f $@
	$(EQ_STITCHED_RUN) $(ECO_EQ_REPAIR_DIR)/netlist.v $(ECO_SYNTH_DIR)/stages $(ECO_SYNTH_DIR)/files.f $(ECO_EQ_REPAIR_DIR)/run
	touch $@
