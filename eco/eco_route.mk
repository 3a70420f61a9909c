# ECO stages after the edit and its repair: incremental routing, timing of each mode at each corner,
# fill, the final checks and the GDS
#
# Each stage reads the previous stage's database and writes its own database and DEF to
# ECO_ROUTING_DIR. Wiring and cells are compared with release 1.1's routed DEF.

.PHONY: eco-route eco-fill eco-final eco-gds eco-route-timing

ECO_ROUTING_DIR ?= build/eco/route
ECO_ROUTING_IN_DB ?= $(ECO_ROUTING_DIR)/9_2_repair.odb
ECO_ROUTING_START_DEF := $(BACKEND_DIR)/8_final.def

ECO_ROUTING_COMMON := $(BACKEND_COMMON) flow/eco_wiring.tcl $(ECO_ROUTING_START_DEF)
ECO_ROUTING_ENV = LAYOUT_THREADS=$(BACKEND_THREADS) FLOW_SDC=$(BACKEND_SDC) STAGE_DIR=$(ECO_ROUTING_DIR) \
    REPORT_DIR=$(ECO_ROUTING_DIR) ECO_START_DEF=$(ECO_ROUTING_START_DEF) DRT_TIME_LIMIT_S=$(DRT_TIME_LIMIT_S)

# $(call eco_routing_stage,SCRIPT,LOG,INPUT_DB,MORE_ENV): runs a stage, prints its summary lines and time
eco_routing_stage = mkdir -p $(ECO_ROUTING_DIR); start=$$(date +%s); \
    $(ECO_ROUTING_ENV) STAGE_INPUT_DB=$(3) STAGE_LOG=$(ECO_ROUTING_DIR)/$(2).log $(4) \
    $(PNR_RUN) -log $(ECO_ROUTING_DIR)/$(2).log $(1) > /dev/null 2>&1 \
    || { grep -hE '^eco_' $(ECO_ROUTING_DIR)/$(2).log; tail -n 20 $(ECO_ROUTING_DIR)/$(2).log; exit 1; }; \
    grep -hE '^eco_' $(ECO_ROUTING_DIR)/$(2).log || true; \
    echo "$(2): $$(( $$(date +%s) - start )) s"

eco-route: $(ECO_ROUTING_DIR)/9_3_route.odb

eco-fill: $(ECO_ROUTING_DIR)/9_4_fill.odb

eco-final: $(ECO_ROUTING_DIR)/9_final.odb

eco-gds: $(ECO_ROUTING_DIR)/9_final.gds

$(ECO_ROUTING_DIR)/9_3_1_route.odb: $(ECO_ROUTING_IN_DB) $(ECO_ROUTING_COMMON) flow/eco_route.tcl
	@$(call eco_routing_stage,flow/eco_route.tcl,9_3_1_route,$<)

# Setup in every mode at SS first, then hold at FF, each corner and mode in a session of its own.
# A step that meets both leaves the database as it is.
ECO_TIMING_STEPS := func:SS shift:SS capture:SS func:FF shift:FF capture:FF
ECO_TIMING_INPUTS := flow/eco_route_timing.tcl flow/eco_wiring.tcl flow/corner_setup.tcl $(wildcard constraints/*.sdc) \
    $(ECO_ROUTING_START_DEF)

$(ECO_ROUTING_DIR)/9_3_route.odb: $(ECO_ROUTING_DIR)/9_3_1_route.odb $(ECO_TIMING_INPUTS)
	@input=$<; \
	for step in $(ECO_TIMING_STEPS); do \
	    mode=$${step%%:*}; corner=$${step##*:}; name=$${mode}_$$corner; \
	    $(call eco_routing_stage,flow/eco_route_timing.tcl,9_3_$$name,$$input,\
	        CORNER=$$corner ECO_MODE=$$mode MODE_SDC=constraints/eru_$$mode.sdc STAGE_NAME=$$name); \
	    input=$(ECO_ROUTING_DIR)/9_3_$$name.odb; \
	done; \
	cp $$input $@; cp $${input%.odb}.def $(@:.odb=.def)

$(ECO_ROUTING_DIR)/9_4_fill.odb: $(ECO_ROUTING_DIR)/9_3_route.odb $(ECO_ROUTING_COMMON) flow/eco_fill.tcl
	@$(call eco_routing_stage,flow/eco_fill.tcl,9_4_fill,$<)

$(ECO_ROUTING_DIR)/9_final.odb: $(ECO_ROUTING_DIR)/9_4_fill.odb $(ECO_ROUTING_COMMON) flow/eco_final.tcl flow/clock_taps.tcl
	@$(call eco_routing_stage,flow/eco_final.tcl,9_final,$<)

# The merge gives every LEF by its full path. A DEF read with the technology file's LEF paths, which
# count from the DEF's folder, loses its vias with a warning only, so any warning but the unit note fails.
$(ECO_ROUTING_DIR)/9_final.gds: $(ECO_ROUTING_DIR)/9_final.odb flow/gds_merge.py
	@$(PYTHON_EXE) flow/gds_merge.py $(ECO_ROUTING_DIR)/9_final.def $@ eru > $(ECO_ROUTING_DIR)/9_gds.log 2>&1 \
	    || { tail -n 20 $(ECO_ROUTING_DIR)/9_gds.log; exit 1; }
	@if grep -i warning $(ECO_ROUTING_DIR)/9_gds.log | grep -qv 'DEF UNITS does not match reader DBU'; then \
	    grep -i warning $(ECO_ROUTING_DIR)/9_gds.log | head -n 5; rm -f $@; exit 1; fi
	@grep '^gds_merge: wrote' $(ECO_ROUTING_DIR)/9_gds.log

# Setup and hold of every mode at SS and FF on the final ECO layout, without repair
eco-route-timing: $(ECO_ROUTING_DIR)/9_final.odb $(ECO_TIMING_INPUTS)
	@for step in $(ECO_TIMING_STEPS); do \
	    mode=$${step%%:*}; corner=$${step##*:}; \
	    $(call eco_routing_stage,flow/eco_route_timing.tcl,9_final_$${mode}_$$corner,$<,\
	        CORNER=$$corner ECO_MODE=$$mode MODE_SDC=constraints/eru_$$mode.sdc ECO_REPAIR=0); \
	done
