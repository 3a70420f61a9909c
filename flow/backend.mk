# Layout stages after detailed placement: clock trees, routing, fill, GDS, and the shift-group skew check
#
# Each stage reads the previous stage's database and writes its own database and DEF to BACKEND_DIR.

.PHONY: cts global-route route gds group-skew group-skew-negative route-picture

BACKEND_IN_DB ?= $(LAYOUT_DIR)/4_dpl.odb
BACKEND_DIR ?= $(GRADE_BUILD)/route
BACKEND_SDC ?= $(SYNTH_SDC)
BACKEND_THREADS ?= 8

# Judgement at global route: detailed routing starts only above these slacks (2% of the core period)
GRT_SETUP_FLOOR_PS ?= -21
GRT_HOLD_FLOOR_PS ?= -5
# A detailed route that has not converged by then stops with its violations
DRT_TIME_LIMIT_S ?= 3600

BACKEND_COMMON := flow/backend_setup.tcl $(BACKEND_SDC) $(wildcard constraints/*.sdc)
BACKEND_ENV = LAYOUT_THREADS=$(BACKEND_THREADS) FLOW_SDC=$(BACKEND_SDC) STAGE_DIR=$(BACKEND_DIR) REPORT_DIR=$(BACKEND_DIR)

# $(call backend_stage,SCRIPT,LOG,INPUT_DB,MORE_ENV): runs a stage, prints its summary lines and time
backend_stage = mkdir -p $(BACKEND_DIR); start=$$(date +%s); \
    $(BACKEND_ENV) STAGE_INPUT_DB=$(3) $(4) $(PNR_RUN) -log $(BACKEND_DIR)/$(2).log $(1) > /dev/null 2>&1 \
    || { grep -hE '^(cts|shift_hold|capture_hold|grt|drt|final)' $(BACKEND_DIR)/$(2).log; tail -n 20 $(BACKEND_DIR)/$(2).log; exit 1; }; \
    grep -hE '^(cts|shift_hold|capture_hold|grt|drt|final)' $(BACKEND_DIR)/$(2).log || true; \
    echo "$(2): $$(( $$(date +%s) - start )) s"

cts: $(BACKEND_DIR)/5_cts.odb

global-route: $(BACKEND_DIR)/6_grt.odb

route: $(BACKEND_DIR)/8_final.odb

gds: $(BACKEND_DIR)/8_final.gds

$(BACKEND_DIR)/5_1_tree.odb: $(BACKEND_IN_DB) $(BACKEND_COMMON) flow/stage_cts.tcl flow/clock_taps.tcl
	@$(call backend_stage,flow/stage_cts.tcl,5_1_tree,$<)
	@cat $(BACKEND_DIR)/cts_tree.rpt | head -n 13

# The APB tree is balanced into group 3 with the shift constraints at SS alone
$(BACKEND_DIR)/5_2_balance.odb: $(BACKEND_DIR)/5_1_tree.odb flow/stage_cts_balance.tcl flow/corner_setup.tcl \
    flow/clock_taps.tcl constraints/eru_shift.sdc
	@$(call backend_stage,flow/stage_cts_balance.tcl,5_2_balance,$<,CORNER=SS MODE_SDC=constraints/eru_shift.sdc)
	@cat $(BACKEND_DIR)/cts_balance.rpt

$(BACKEND_DIR)/5_3_repair.odb: $(BACKEND_DIR)/5_2_balance.odb $(BACKEND_COMMON) flow/stage_cts_repair.tcl flow/clock_taps.tcl
	@$(call backend_stage,flow/stage_cts_repair.tcl,5_3_repair,$<)

# Hold of the paths that only shift times, at FF and then at SS, each corner alone
SHIFT_HOLD_INPUTS := flow/stage_shift_hold.tcl flow/corner_setup.tcl constraints/eru_shift.sdc

$(BACKEND_DIR)/5_4_shift_ff.odb: $(BACKEND_DIR)/5_3_repair.odb $(SHIFT_HOLD_INPUTS)
	@$(call backend_stage,flow/stage_shift_hold.tcl,5_4_shift_ff,$<,CORNER=FF MODE_SDC=constraints/eru_shift.sdc STAGE_NAME=5_4_shift_ff)

# Hold of the core's levels into their APB synchronizers, which only capture times, at FF
CAPTURE_HOLD_INPUTS := flow/stage_shift_hold.tcl flow/corner_setup.tcl constraints/eru_capture.sdc

$(BACKEND_DIR)/5_5_capture_ff.odb: $(BACKEND_DIR)/5_4_shift_ff.odb $(CAPTURE_HOLD_INPUTS)
	@$(call backend_stage,flow/stage_shift_hold.tcl,5_5_capture_ff,$<,CORNER=FF MODE_SDC=constraints/eru_capture.sdc \
	    STAGE_NAME=5_5_capture_ff)

$(BACKEND_DIR)/5_cts.odb: $(BACKEND_DIR)/5_5_capture_ff.odb $(SHIFT_HOLD_INPUTS)
	@$(call backend_stage,flow/stage_shift_hold.tcl,5_cts,$<,CORNER=SS MODE_SDC=constraints/eru_shift.sdc STAGE_NAME=5_cts)

$(BACKEND_DIR)/6_grt.odb: $(BACKEND_DIR)/5_cts.odb $(BACKEND_COMMON) flow/stage_grt.tcl flow/congestion_map.tcl
	@$(call backend_stage,flow/stage_grt.tcl,6_grt,$<,GRT_SETUP_FLOOR_PS=$(GRT_SETUP_FLOOR_PS) GRT_HOLD_FLOOR_PS=$(GRT_HOLD_FLOOR_PS))
	@grep -E '^(M[2-7] |highest)' $(BACKEND_DIR)/grt_congestion_map.rpt | paste - - | tr -s ' \t' ' '

$(BACKEND_DIR)/7_1_route.odb: $(BACKEND_DIR)/6_grt.odb $(BACKEND_COMMON) flow/stage_drt.tcl
	@$(call backend_stage,flow/stage_drt.tcl,7_1_route,$<,DRT_TIME_LIMIT_S=$(DRT_TIME_LIMIT_S))

# Shift hold again on the extracted wires, at FF where it is tightest. The margin covers the 5% derate of the
# tester clock's latency (about 140 ps at FF) that sign-off takes into the ports' reference and the tool does not.
ROUTED_TEST_HOLD_MARGIN_PS ?= 12
$(BACKEND_DIR)/7_2_shift_ff.odb: $(BACKEND_DIR)/7_1_route.odb $(SHIFT_HOLD_INPUTS)
	@$(call backend_stage,flow/stage_shift_hold.tcl,7_2_shift_ff,$<,CORNER=FF MODE_SDC=constraints/eru_shift.sdc \
	    STAGE_NAME=7_2_shift_ff DRT_TIME_LIMIT_S=$(DRT_TIME_LIMIT_S) HOLD_MARGIN_PS=$(ROUTED_TEST_HOLD_MARGIN_PS))

# Capture hold again on the extracted wires, at FF
$(BACKEND_DIR)/7_3_capture_ff.odb: $(BACKEND_DIR)/7_2_shift_ff.odb $(CAPTURE_HOLD_INPUTS)
	@$(call backend_stage,flow/stage_shift_hold.tcl,7_3_capture_ff,$<,CORNER=FF MODE_SDC=constraints/eru_capture.sdc \
	    STAGE_NAME=7_3_capture_ff DRT_TIME_LIMIT_S=$(DRT_TIME_LIMIT_S) HOLD_MARGIN_PS=$(ROUTED_TEST_HOLD_MARGIN_PS))

$(BACKEND_DIR)/7_drt.odb: $(BACKEND_DIR)/7_3_capture_ff.odb $(BACKEND_COMMON) flow/stage_fill.tcl
	@$(call backend_stage,flow/stage_fill.tcl,7_drt,$<,DRT_TIME_LIMIT_S=$(DRT_TIME_LIMIT_S))

$(BACKEND_DIR)/8_final.odb: $(BACKEND_DIR)/7_drt.odb $(BACKEND_COMMON) flow/stage_final.tcl flow/clock_taps.tcl
	@$(call backend_stage,flow/stage_final.tcl,8_final,$<)

# GDS from the final DEF and the kit's cell layouts, streamed by KLayout
$(BACKEND_DIR)/8_final.gds: $(BACKEND_DIR)/8_final.odb flow/gds_merge.py
	@$(PYTHON_EXE) flow/gds_merge.py $(BACKEND_DIR)/8_final.def $@ eru > $(BACKEND_DIR)/8_gds.log 2>&1 \
	    || { tail -n 20 $(BACKEND_DIR)/8_gds.log; exit 1; }
	@grep '^gds_merge: wrote' $(BACKEND_DIR)/8_gds.log

# Skew within each shift group at SS and FF, on the latest routed database
GROUP_SKEW_DB ?= $(BACKEND_DIR)/8_final.odb
GROUP_SKEW_LOG_DIR ?= $(BACKEND_DIR)
GROUP_SKEW_ENV = LAYOUT_THREADS=$(BACKEND_THREADS) STAGE_INPUT_DB=$(GROUP_SKEW_DB) MODE_SDC=constraints/eru_shift.sdc

group-skew: $(GROUP_SKEW_DB) scripts/group_skew.tcl flow/corner_setup.tcl flow/clock_taps.tcl
	@for corner in SS FF; do \
	    $(GROUP_SKEW_ENV) CORNER=$$corner $(PNR_RUN) scripts/group_skew.tcl > $(GROUP_SKEW_LOG_DIR)/group_skew_$$corner.log 2>&1; \
	    status=$$?; grep -h '^group_skew:' $(GROUP_SKEW_LOG_DIR)/group_skew_$$corner.log; \
	    if [ $$status -ne 0 ] || ! grep -q '^group_skew: PASS' $(GROUP_SKEW_LOG_DIR)/group_skew_$$corner.log; then \
	        tail -n 5 $(GROUP_SKEW_LOG_DIR)/group_skew_$$corner.log; exit 1; fi; \
	done

# The check must reject a limit of 1 ps with a FAIL row, not by crashing
group-skew-negative: $(GROUP_SKEW_DB) scripts/group_skew.tcl flow/corner_setup.tcl flow/clock_taps.tcl
	@if $(GROUP_SKEW_ENV) CORNER=SS GROUP_SKEW_LIMIT_PS=1 $(PNR_RUN) scripts/group_skew.tcl \
	    > $(GROUP_SKEW_LOG_DIR)/group_skew_negative.log 2>&1; then echo "group_skew passed a 1 ps limit"; exit 1; fi
	@grep -q '^group_skew: 0 .* FAIL$$' $(GROUP_SKEW_LOG_DIR)/group_skew_negative.log
	@grep -q '^group_skew: FAIL at SS' $(GROUP_SKEW_LOG_DIR)/group_skew_negative.log
	@echo "group_skew rejected the 1 ps limit"

# Slack of the chain walk and the tracker check on the routed block, at SS and FF
# REPORT_DB chooses the database that report-loops and report-paths read, such as the global route's
# (placement estimates) or the routed one (extraction)
REPORT_DB ?= $(BACKEND_DIR)/8_final.odb
REPORT_NAME ?= $(basename $(notdir $(REPORT_DB)))

.PHONY: report-loops
report-loops: $(REPORT_DB) flow/report_loops.tcl flow/corner_setup.tcl
	@mkdir -p $(GRADE_BUILD)/loops
	@for corner in SS FF; do \
	    LAYOUT_THREADS=$(BACKEND_THREADS) CORNER=$$corner MODE_SDC=$(FUNC_SDC) STAGE_INPUT_DB=$(REPORT_DB) \
	        $(PNR_RUN) -threads $(BACKEND_THREADS) -log $(GRADE_BUILD)/loops/loops_$(REPORT_NAME)_$$corner.log flow/report_loops.tcl \
	        > /dev/null 2>&1 || { tail -n 5 $(GRADE_BUILD)/loops/loops_$(REPORT_NAME)_$$corner.log; exit 1; }; \
	    grep -h '^report_loops:' $(GRADE_BUILD)/loops/loops_$(REPORT_NAME)_$$corner.log | sed "s/^report_loops:/report_loops: $$corner/"; \
	done

# Setup paths of the functional mode on the routed block by class, at SS: worst endpoints with depth and the
# split of cell and wire delay, a line for each pair of start and end unit, and each port family's worst path
.PHONY: report-paths
report-paths: $(REPORT_DB) flow/report_paths.tcl flow/corner_setup.tcl
	@LAYOUT_THREADS=$(BACKEND_THREADS) CORNER=SS MODE_SDC=$(FUNC_SDC) STAGE_INPUT_DB=$(REPORT_DB) \
	    REPORT_PATHS_OUT=$(BACKEND_DIR)/paths_$(REPORT_NAME)_SS.rpt $(PNR_RUN) -threads $(BACKEND_THREADS) \
	    -log $(BACKEND_DIR)/report_paths_$(REPORT_NAME).log flow/report_paths.tcl > /dev/null 2>&1 \
	    || { tail -n 5 $(BACKEND_DIR)/report_paths_$(REPORT_NAME).log; exit 1; }
	@grep -m 1 '^report_paths: setup' $(BACKEND_DIR)/report_paths_$(REPORT_NAME).log

# Picture of the grade's routed layout, drawn by OpenROAD from the final DEF. doc/layout_routed.png is release
# 1.2's, drawn by its own commit's make.
PICTURE_LAYOUT ?= $(BACKEND_DIR)/8_final
PICTURE_PNG ?= doc/layout_routed_$(GRADE).png
route-picture: $(PICTURE_PNG)

# The committed picture is a reduced copy, written by this rule
$(PICTURE_PNG): $(PICTURE_LAYOUT)_routed.png flow/picture_shrink.py
	$(PYTHON_EXE) flow/picture_shrink.py $< $@

$(PICTURE_LAYOUT)_routed.png: $(PICTURE_LAYOUT).def flow/picture_routed.tcl
	@QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PICTURE_LAYOUT).def PICTURE_PNG=$@ \
	    openroad -no_init -no_splash -exit flow/picture_routed.tcl > $(PICTURE_LAYOUT)_picture.log 2>&1 \
	    || { tail -n 20 $(PICTURE_LAYOUT)_picture.log; exit 1; }
	@echo "wrote $@"

# Hold of each mode at FF and SS on REPORT_DB
.PHONY: report-hold report-stage
report-hold: $(REPORT_DB) flow/report_hold.tcl flow/corner_setup.tcl
	@mkdir -p $(GRADE_BUILD)/hold
	@for mode in $(notdir $(basename $(FUNC_SDC))) eru_shift eru_capture; do for corner in FF SS; do \
	    LAYOUT_THREADS=$(BACKEND_THREADS) CORNER=$$corner MODE_SDC=constraints/$$mode.sdc STAGE_INPUT_DB=$(REPORT_DB) \
	        $(PNR_RUN) -threads $(BACKEND_THREADS) -log $(GRADE_BUILD)/hold/$(REPORT_NAME)_$${mode}_$$corner.log \
	        flow/report_hold.tcl > /dev/null 2>&1 || { tail -n 5 $(GRADE_BUILD)/hold/$(REPORT_NAME)_$${mode}_$$corner.log; exit 1; }; \
	    grep -h -m 4 '^report_hold:' $(GRADE_BUILD)/hold/$(REPORT_NAME)_$${mode}_$$corner.log; \
	done; done

# The figures of one stage's database: setup classes, the two one-cycle paths, hold per mode, skew per
# shift group, and the threshold-voltage share and cell count
report-stage: $(REPORT_DB)
	@$(MAKE) --no-print-directory report-paths REPORT_DB=$(REPORT_DB)
	@grep -E '^report_paths: (class|port)' $(BACKEND_DIR)/report_paths_$(REPORT_NAME).log | head -n 40 || true
	@$(MAKE) --no-print-directory report-loops REPORT_DB=$(REPORT_DB)
	@$(MAKE) --no-print-directory report-hold REPORT_DB=$(REPORT_DB)
	@$(MAKE) --no-print-directory group-skew GROUP_SKEW_DB=$(REPORT_DB) GROUP_SKEW_LOG_DIR=$(GRADE_BUILD)/hold
	@CHECK_DB=$(REPORT_DB) $(PNR_RUN) flow/check_vt.tcl 2>&1 | grep '^check_vt:'
