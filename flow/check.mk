# Floorplan and scan targets held on the placed design, and the check's own negative case

.PHONY: check-floorplan check-floorplan-negative

CHECK_DIR ?= $(GRADE_BUILD)/check

check-floorplan: $(LAYOUT_DIR)/4_dpl.odb flow/check_floorplan.tcl flow/pin_table.tcl flow/pins.tsv
	mkdir -p $(CHECK_DIR)
	CHECK_STAGE=floorplan CHECK_DB=$(LAYOUT_DIR)/1_floorplan.odb CHECK_CHAINS=$(LAYOUT_DIR)/scan_chains.rpt \
	    CHECK_SETUP=flow/setup.tcl $(PNR_RUN) flow/check_floorplan.tcl > $(CHECK_DIR)/floorplan_stage.log 2>&1 \
	    || { grep check_floorplan: $(CHECK_DIR)/floorplan_stage.log; tail -n 5 $(CHECK_DIR)/floorplan_stage.log; exit 1; }
	CHECK_DB=$(LAYOUT_DIR)/4_dpl.odb CHECK_CHAINS=$(LAYOUT_DIR)/scan_chains.rpt \
	    CHECK_SETUP=flow/setup.tcl $(PNR_RUN) flow/check_floorplan.tcl > $(CHECK_DIR)/placed.log 2>&1 \
	    || { grep check_floorplan: $(CHECK_DIR)/placed.log; tail -n 5 $(CHECK_DIR)/placed.log; exit 1; }
	@grep -h 'check_floorplan: PASS utilization' $(CHECK_DIR)/floorplan_stage.log
	@grep -h check_floorplan: $(CHECK_DIR)/placed.log

# A turned macro, a pin moved to the wrong edge, signals allowed on M9 and a chain that starts on an APB-clock
# flop must each be caught
check-floorplan-negative: $(LAYOUT_DIR)/4_dpl.odb flow/check_floorplan.tcl flow/pin_table.tcl flow/pins.tsv \
    tests/cases/floorplan_damage.tcl
	mkdir -p $(CHECK_DIR)
	DAMAGE_IN=$(LAYOUT_DIR)/4_dpl.odb DAMAGE_OUT=$(CHECK_DIR)/damaged.odb DAMAGE_CHAINS_IN=$(LAYOUT_DIR)/scan_chains.rpt \
	    DAMAGE_CHAINS_OUT=$(CHECK_DIR)/damaged_chains.rpt $(PNR_RUN) tests/cases/floorplan_damage.tcl > $(CHECK_DIR)/damage.log 2>&1
	if CHECK_DB=$(CHECK_DIR)/damaged.odb CHECK_CHAINS=$(CHECK_DIR)/damaged_chains.rpt \
	    CHECK_SETUP=tests/cases/setup_bad_layers.tcl $(PNR_RUN) flow/check_floorplan.tcl > $(CHECK_DIR)/negative.log 2>&1; \
	    then echo "check_floorplan passed a damaged layout"; exit 1; fi
	grep -q 'FAIL macro_orientation' $(CHECK_DIR)/negative.log
	grep -q 'FAIL pin_sides' $(CHECK_DIR)/negative.log
	grep -q 'FAIL pin_table .*rxp_valid:' $(CHECK_DIR)/negative.log
	grep -q 'FAIL routing_layers' $(CHECK_DIR)/negative.log
	grep -q 'FAIL scan_chain_starts .*chain 0: .*apb_pready.* is on pclk' $(CHECK_DIR)/negative.log
	@echo "check_floorplan caught the damaged layout"

.PHONY: check-vt check-vt-negative

# SLVT share of the placed cells, and a limit of 1% that the placed design must break
check-vt: $(LAYOUT_DIR)/4_dpl.odb flow/check_vt.tcl
	mkdir -p $(CHECK_DIR)
	CHECK_DB=$(LAYOUT_DIR)/4_dpl.odb $(PNR_RUN) flow/check_vt.tcl > $(CHECK_DIR)/vt.log 2>&1 \
	    || { grep check_vt: $(CHECK_DIR)/vt.log; tail -n 5 $(CHECK_DIR)/vt.log; exit 1; }
	@grep check_vt: $(CHECK_DIR)/vt.log

check-vt-negative: $(LAYOUT_DIR)/4_dpl.odb flow/check_vt.tcl
	mkdir -p $(CHECK_DIR)
	if CHECK_SLVT_LIMIT=1 CHECK_DB=$(LAYOUT_DIR)/4_dpl.odb $(PNR_RUN) flow/check_vt.tcl > $(CHECK_DIR)/vt_negative.log 2>&1; \
	    then echo "check_vt passed a 1% limit"; exit 1; fi
	grep -q 'check_vt: FAIL SLVT share' $(CHECK_DIR)/vt_negative.log
	@echo "check_vt caught the 1% limit"

.PHONY: pins-negative

# The pin stage must refuse a table without host_valid and tx_valid that names a port tx_valid_spare
pins-negative: $(LAYOUT_DIR)/1_floorplan.odb flow/pins.tcl flow/pin_table.tcl flow/pins.tsv tests/cases/pins_again.tcl
	mkdir -p $(CHECK_DIR)
	awk -F'\t' -v OFS='\t' '$$1 != "host_valid" { if ($$1 == "tx_valid") $$1 = "tx_valid_spare"; print }' \
	    flow/pins.tsv > $(CHECK_DIR)/pins_damaged.tsv
	if PINS_DB=$(LAYOUT_DIR)/1_floorplan.odb PIN_TABLE=$(CHECK_DIR)/pins_damaged.tsv $(PNR_RUN) tests/cases/pins_again.tcl \
	    > $(CHECK_DIR)/pins_negative.log 2>&1; then echo "pins placed from a damaged table"; exit 1; fi
	grep -q 'pins: 2 ports of the netlist missing .*host_valid tx_valid.*1 in the table that the netlist lacks (such as tx_valid_spare)' \
	    $(CHECK_DIR)/pins_negative.log
	@echo "pins refused the damaged table"
