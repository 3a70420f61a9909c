# Layout stages from the synthesized netlist to a detailed-placed database
#
# Each stage reads the previous stage's database and writes its own database and DEF to the grade's place folder.

.PHONY: floorplan place layout_picture

LAYOUT_DIR := $(GRADE_BUILD)/place
LAYOUT_NETLIST ?= $(SYNTH_DIR)/eru.v
LAYOUT_SDC ?= $(SYNTH_SDC)
PLACE_DENSITY ?= 0.55
LAYOUT_THREADS := 8

LAYOUT_COMMON := flow/setup.tcl $(LAYOUT_SDC) $(wildcard constraints/*.sdc)
LAYOUT_ENV = NETLIST=$(LAYOUT_NETLIST) FLOW_SDC=$(LAYOUT_SDC) STAGE_DIR=$(LAYOUT_DIR) REPORT_DIR=$(LAYOUT_DIR) \
    POWER_SOURCES_DIR=flow PLACE_DENSITY=$(PLACE_DENSITY)

# $(call layout_stage,SCRIPT,LOG,INPUT_DB)
layout_stage = $(LAYOUT_ENV) $(if $(3),STAGE_INPUT_DB=$(3)) $(PNR_RUN) -threads $(LAYOUT_THREADS) \
    -log $(LAYOUT_DIR)/$(2).log $(1) > /dev/null 2>&1 || { tail -n 20 $(LAYOUT_DIR)/$(2).log; exit 1; }

floorplan: $(LAYOUT_DIR)/1_floorplan.odb

place: $(LAYOUT_DIR)/4_dpl.odb

$(LAYOUT_DIR)/1_floorplan.odb: $(LAYOUT_NETLIST) $(LAYOUT_COMMON) flow/stage_floorplan.tcl flow/floorplan.tcl \
    flow/macros.tcl flow/taps.tcl flow/pins.tcl flow/pin_table.tcl flow/pins.tsv flow/pdn.tcl flow/scan_rules.tcl \
    flow/scan_swap.tcl flow/passthru_regions.tcl
	mkdir -p $(LAYOUT_DIR)
	$(call layout_stage,flow/stage_floorplan.tcl,1_floorplan)
	@grep -E '^(floorplan|macros|pins|pdn|scan_swap|passthru_regions):' $(LAYOUT_DIR)/1_floorplan.log

$(LAYOUT_DIR)/2_scan.odb: $(LAYOUT_DIR)/1_floorplan.odb $(LAYOUT_COMMON) flow/stage_scan.tcl flow/scan_stitch.tcl
	$(call layout_stage,flow/stage_scan.tcl,2_scan,$<)
	@grep -E '^scan_stitch:' $(LAYOUT_DIR)/2_scan.log

$(LAYOUT_DIR)/3_gpl.odb: $(LAYOUT_DIR)/2_scan.odb $(LAYOUT_COMMON) flow/stage_gpl.tcl
	$(call layout_stage,flow/stage_gpl.tcl,3_gpl,$<)

$(LAYOUT_DIR)/4_dpl.odb: $(LAYOUT_DIR)/3_gpl.odb $(LAYOUT_COMMON) flow/stage_dpl.tcl flow/report_place.tcl
	$(call layout_stage,flow/stage_dpl.tcl,4_dpl,$<)
	@grep -E '^place:' $(LAYOUT_DIR)/4_dpl.log

# The picture is drawn by OpenROAD from the DEF, then halved and stored with a palette
layout_picture: doc/layout_placed.png

doc/layout_placed.png: $(LAYOUT_DIR)/4_dpl.odb flow/picture.tcl flow/picture_shrink.py
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(LAYOUT_DIR)/4_dpl.def PICTURE_PNG=$(LAYOUT_DIR)/layout_placed_full.png \
	    openroad -no_init -no_splash -exit flow/picture.tcl > $(LAYOUT_DIR)/picture.log 2>&1
	$(PYTHON_EXE) flow/picture_shrink.py $(LAYOUT_DIR)/layout_placed_full.png $@
