# ECO layout stages on release 1.1's routed database: the edit (cones, sweep, clock leaves, scan, placement)
# and the repair of the touched paths

.PHONY: eco-edit eco-repair eco-equivalence-edit

ECO_ROUTE_DIR := $(ECO_DIR)/route
ECO_START_DB := $(BACKEND_DIR)/8_final.odb
ECO_START_DEF := $(BACKEND_DIR)/8_final.def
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

$(ECO_ROUTE_DIR)/9_1_edit.odb: $(ECO_START_DB) $(ECO_CONES) eco/changed_registers.txt flow/eco_edit.tcl \
    flow/corner_setup.tcl flow/clock_taps.tcl flow/scan_rules.tcl constraints/eru_shift.sdc
	@$(call eco_stage,flow/eco_edit.tcl,9_1_edit,$<,CORNER=SS MODE_SDC=constraints/eru_shift.sdc \
	    ECO_START_DEF=$(ECO_START_DEF) ECO_START_MD5=$(ECO_START_MD5) ECO_CONES=$(ECO_CONES) \
	    ECO_CHANGED_REGISTERS=eco/changed_registers.txt ECO_SCAN_REPORT=$(LAYOUT_DIR)/scan_chains.rpt \
	    ECO_SCAN_PLAN=$(ECO_SCAN_PLAN))
	@grep -hE '^eco_edit: (patch|[0-9]+ (cells|dead|fill|flops|scan)|scan plan|16 chains of|changes)' $(ECO_ROUTE_DIR)/9_1_edit.log

# Equivalence of the edited netlist with the patched RTL, scan held off, as for the stitched placement
ECO_EQ_EDIT_DIR := $(ECO_ROUTE_DIR)/equivalence_edit

eco-equivalence-edit: $(ECO_EQ_EDIT_DIR)/passed

$(ECO_EQ_EDIT_DIR)/netlist.v: $(ECO_ROUTE_DIR)/9_1_edit.odb tests/scan/write_netlist.tcl
	mkdir -p $(ECO_EQ_EDIT_DIR)
	NETLIST_DB=$< NETLIST_OUT=$@ $(PNR_RUN) -threads 4 tests/scan/write_netlist.tcl > $(ECO_EQ_EDIT_DIR)/netlist.log 2>&1 \
	    || { tail -n 20 $(ECO_EQ_EDIT_DIR)/netlist.log; exit 1; }

$(ECO_EQ_EDIT_DIR)/passed: $(ECO_EQ_EDIT_DIR)/netlist.v $(ECO_SYNTH_DIR)/eru.v $(EQ_PLACED_TOOL_FILES) tools/tools.mk
	rm -f $@
	$(EQ_STITCHED_RUN) $(ECO_EQ_EDIT_DIR)/netlist.v $(ECO_SYNTH_DIR)/stages $(ECO_SYNTH_DIR)/files.f $(ECO_EQ_EDIT_DIR)/run
	touch $@
