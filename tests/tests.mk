# Own simulation checks: scan shift through every chain of the stitched netlist, and no unknown
# control output after each reset in four-state simulation of the RTL and of its synthesized netlist

.PHONY: scan-shift scan-shift-negative four-state four-state-negative four-state-netlist

TESTS_DIR := $(GRADE_BUILD)/tests

# Scan shift, capture and shift on the placed, stitched design
SCAN_LAYOUT_DIR ?= $(LAYOUT_DIR)
SCAN_DB ?= $(SCAN_LAYOUT_DIR)/4_dpl.odb
SCAN_REPORT ?= $(SCAN_LAYOUT_DIR)/scan_chains.rpt
SCAN_DIR ?= $(TESTS_DIR)/scan
SCAN_SEED ?= 1

SCAN_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SCAN_LIBERTY = $(foreach vt,LVT SLVT,$(addprefix $(SCAN_LIB_DIR)/asap7sc7p5t_,SEQ_$(vt)_SS_nldm_220123.lib \
    INVBUF_$(vt)_SS_nldm_220122.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz AO_$(vt)_SS_nldm_211120.lib.gz \
    OA_$(vt)_SS_nldm_211120.lib.gz))
SCAN_MODELS := models/ICGx1_ASAP7_75t_L.sv models/ICG_ASAP7_75t_sizes.sv models/fakeram_256x64.sv models/fakeram7_256x34.sv models/fakeram7_256x32.sv
SCAN_FILES = $(SCAN_DIR)/cells.v $(SCAN_MODELS) $(SCAN_DIR)/netlist.v tests/scan/scan_shift_tb.sv

$(SCAN_DIR)/netlist.v: $(SCAN_DB) tests/scan/write_netlist.tcl
	mkdir -p $(SCAN_DIR)
	NETLIST_DB=$(SCAN_DB) NETLIST_OUT=$@ $(PNR_RUN) -threads 4 tests/scan/write_netlist.tcl > $(SCAN_DIR)/netlist.log 2>&1 \
	    || { tail -n 20 $(SCAN_DIR)/netlist.log; exit 1; }

# Cell models from the functions in the kit's Liberty. The clock gate, which has none, and
# the macros take their models from models/.
$(SCAN_DIR)/cells.v:
	test -d "$(SCAN_LIB_DIR)"
	mkdir -p $(SCAN_DIR)
	yosys -q -l $(SCAN_DIR)/cells.log -p '$(foreach lib,$(SCAN_LIBERTY),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@'

$(SCAN_DIR)/scan_chains.svh: $(SCAN_DIR)/netlist.v $(SCAN_REPORT) tests/scan/scan_chains.py
	python3 tests/scan/scan_chains.py $(SCAN_DIR)/netlist.v $(SCAN_REPORT) $(SCAN_DIR)

scan-shift: $(SCAN_DIR)/scan_chains.svh $(SCAN_DIR)/cells.v
	printf '%s\n' +incdir+$(SCAN_DIR) $(SCAN_FILES) > $(SCAN_DIR)/files.f
	$(call SIM_RUN,$(SCAN_DIR)/files.f,scan_shift_tb,+seed=$(SCAN_SEED)) > $(SCAN_DIR)/sim.log 2>&1 \
	    || { grep -E '^(MISMATCH|chain|capture|scan shift)' $(SCAN_DIR)/sim.log | head -n 40; tail -n 5 $(SCAN_DIR)/sim.log; exit 1; }
	grep -q '^SCAN SHIFT PASS' $(SCAN_DIR)/sim.log || { tail -n 20 $(SCAN_DIR)/sim.log; exit 1; }
	@grep -E '^(capture|scan shift):' $(SCAN_DIR)/sim.log

# $(call scan_negative,KIND,CHAIN): the bench with a damaged expectation must fail on that chain alone
define scan_negative
	mkdir -p $(SCAN_DIR)/wrong_$(1)
	python3 tests/scan/scan_chains.py $(SCAN_DIR)/netlist.v $(SCAN_REPORT) $(SCAN_DIR)/wrong_$(1) --wrong-$(1) $(2)
	printf '%s\n' +incdir+$(SCAN_DIR)/wrong_$(1) $(SCAN_FILES) > $(SCAN_DIR)/wrong_$(1)/files.f
	if $(call SIM_RUN,$(SCAN_DIR)/wrong_$(1)/files.f,scan_shift_tb,+seed=$(SCAN_SEED)) > $(SCAN_DIR)/wrong_$(1)/sim.log 2>&1; \
	    then echo "scan shift passed a wrong $(1) on chain $(2)"; exit 1; fi
	grep -q '^MISMATCH chain $(2) phase 1' $(SCAN_DIR)/wrong_$(1)/sim.log
	! grep '^MISMATCH' $(SCAN_DIR)/wrong_$(1)/sim.log | grep -v '^MISMATCH chain $(2) '
	@echo "scan shift caught the wrong $(1) on chain $(2): `grep -E '^chain $(2):' $(SCAN_DIR)/wrong_$(1)/sim.log`"
endef

scan-shift-negative: $(SCAN_DIR)/netlist.v $(SCAN_DIR)/cells.v $(SCAN_REPORT)
	$(call scan_negative,length,5)
	$(call scan_negative,parity,10)

# Four-state reset check on the RTL
FOUR_STATE_DIR ?= $(TESTS_DIR)/four_state
FOUR_STATE_DESIGN ?= design.json
FOUR_STATE_MODELS := models/ICGx1_ASAP7_75t_L.sv models/INVx1_ASAP7_75t_L.sv models/AO22x2_ASAP7_75t_L.sv \
    models/fakeram_256x64.sv models/fakeram7_256x34.sv models/fakeram7_256x32.sv

$(FOUR_STATE_DIR)/files.f: $(FOUR_STATE_DESIGN) tests/tests.mk
	mkdir -p $(FOUR_STATE_DIR)
	{ python3 scripts/design_files.py $(FOUR_STATE_DESIGN) && printf '%s\n' $(FOUR_STATE_MODELS) tests/four_state/four_state_tb.sv; } > $@

four-state: $(FOUR_STATE_DIR)/files.f
	$(call SIM_RUN,$<,four_state_tb,) > $(FOUR_STATE_DIR)/sim.log 2>&1 \
	    || { grep -E '^(UNKNOWN|FAIL|ERROR)' $(FOUR_STATE_DIR)/sim.log | head -n 20; tail -n 5 $(FOUR_STATE_DIR)/sim.log; exit 1; }
	grep -q '^FOUR-STATE PASS' $(FOUR_STATE_DIR)/sim.log || { tail -n 20 $(FOUR_STATE_DIR)/sim.log; exit 1; }
	@grep '^four-state:' $(FOUR_STATE_DIR)/sim.log

# $(call four_state_negative,PLUSARG,MESSAGE): a bad input that the check must reject
define four_state_negative
	if $(call SIM_RUN,$<,four_state_tb,+$(1)) > $(FOUR_STATE_DIR)/$(1).log 2>&1; \
	    then echo "four-state check passed with +$(1)"; exit 1; fi
	grep -q '^$(2)' $(FOUR_STATE_DIR)/$(1).log
	@echo "four-state check caught +$(1): `grep -o 'FOUR-STATE FAIL.*' $(FOUR_STATE_DIR)/$(1).log`"
endef

four-state-negative: $(FOUR_STATE_DIR)/files.f
	$(call four_state_negative,unknown_valid,UNKNOWN dma_valid)
	$(call four_state_negative,no_apb_reset,UNKNOWN APB output)

# The same check on the synthesized netlist, in which an if statement cannot hide an unknown
FOUR_STATE_NETLIST ?= $(SYNTH_DIR)/eru.v

four-state-netlist: $(FOUR_STATE_NETLIST) $(SCAN_DIR)/cells.v
	mkdir -p $(FOUR_STATE_DIR)
	printf '%s\n' $(SCAN_DIR)/cells.v $(SCAN_MODELS) $(FOUR_STATE_NETLIST) tests/four_state/four_state_tb.sv > $(FOUR_STATE_DIR)/netlist_files.f
	$(call SIM_RUN,$(FOUR_STATE_DIR)/netlist_files.f,four_state_tb,) > $(FOUR_STATE_DIR)/netlist.log 2>&1 \
	    || { grep -E '^(UNKNOWN|FAIL|ERROR)' $(FOUR_STATE_DIR)/netlist.log | head -n 20; tail -n 5 $(FOUR_STATE_DIR)/netlist.log; exit 1; }
	grep -q '^FOUR-STATE PASS' $(FOUR_STATE_DIR)/netlist.log || { tail -n 20 $(FOUR_STATE_DIR)/netlist.log; exit 1; }
	@grep '^four-state:' $(FOUR_STATE_DIR)/netlist.log

# Late alive level (design review C5): the bench's apb_reset run on a copy of the RTL in which the core's
# synchronizer of the APB alive level has one stage more, as when it resolves a cycle late. Alive must still
# fall ahead of the configuration toggle. With three stages more it falls behind the toggle, the core loads
# the reset values at the C5 reset with the toggle at 1, and the run must fail on a timeout that never comes.
# Since the configuration copies are held through an APB reset (commit fb7908c), the late alive level no
# longer changes what the core loads, and the negative passes the run: it is left out of CI.
.PHONY: alive-late alive-late-negative

ALIVE_LATE_DIR := $(TESTS_DIR)/alive_late
ALIVE_LATE_SOURCE := rtl/eru_regs_core.sv
ALIVE_LATE_SYNC := u_apb_alive_sync
BENCH_SOURCES := tb/eru_model.sv tb/eru_tb.sv

# $(call alive_late_run,NAME,EXTRA_STAGES): build the copy and its file list, run the apb_reset case
define alive_late_run
	mkdir -p $(ALIVE_LATE_DIR)/$(1)
	python3 tests/alive_late/delay_sync.py $(ALIVE_LATE_SOURCE) $(ALIVE_LATE_SYNC) $(2) $(ALIVE_LATE_DIR)/$(1)/$(notdir $(ALIVE_LATE_SOURCE))
	{ python3 scripts/design_files.py $(DESIGN) | sed 's#^$(ALIVE_LATE_SOURCE)$$#$(ALIVE_LATE_DIR)/$(1)/$(notdir $(ALIVE_LATE_SOURCE))#' \
	    && printf '%s\n' $(FOUR_STATE_MODELS) $(BENCH_SOURCES); } > $(ALIVE_LATE_DIR)/$(1)/files.f
	grep -qx '$(ALIVE_LATE_DIR)/$(1)/$(notdir $(ALIVE_LATE_SOURCE))' $(ALIVE_LATE_DIR)/$(1)/files.f
	! grep -qx '$(ALIVE_LATE_SOURCE)' $(ALIVE_LATE_DIR)/$(1)/files.f
endef

alive-late:
	$(call alive_late_run,one_stage,1)
	$(call SIM_RUN,$(ALIVE_LATE_DIR)/one_stage/files.f,eru_tb,+test=apb_reset) > $(ALIVE_LATE_DIR)/one_stage/sim.log 2>&1 \
	    || { grep -E '^(ERROR|BENCH)' $(ALIVE_LATE_DIR)/one_stage/sim.log | head -n 20; tail -n 5 $(ALIVE_LATE_DIR)/one_stage/sim.log; exit 1; }
	grep -q '^BENCH PASS' $(ALIVE_LATE_DIR)/one_stage/sim.log || { tail -n 20 $(ALIVE_LATE_DIR)/one_stage/sim.log; exit 1; }
	@echo "alive-late: apb_reset passes with the APB alive level one stage late: `grep '^run apb_reset' $(ALIVE_LATE_DIR)/one_stage/sim.log`"

alive-late-negative:
	$(call alive_late_run,three_stages,3)
	if $(call SIM_RUN,$(ALIVE_LATE_DIR)/three_stages/files.f,eru_tb,+test=apb_reset) > $(ALIVE_LATE_DIR)/three_stages/sim.log 2>&1; \
	    then echo "alive-late: apb_reset passed with the APB alive level behind the toggles"; exit 1; fi
	grep -q '^BENCH FAIL' $(ALIVE_LATE_DIR)/three_stages/sim.log
	grep -q 'did not time out' $(ALIVE_LATE_DIR)/three_stages/sim.log
	grep -q 'lost its configuration across the APB reset with the configuration toggle at 1' $(ALIVE_LATE_DIR)/three_stages/sim.log
	@echo "alive-late: caught the APB alive level three stages late: `grep -m 1 'toggle at 1' $(ALIVE_LATE_DIR)/three_stages/sim.log`"

# Mutant cases: each bench check added for a sign-off mutant that once survived must fail on a copy of the
# RTL with that mutant. The copy runs without the RTL's assertions, as sign-off's mutated netlist does.
.PHONY: mutant-cases

MUTANT_DIR := $(TESTS_DIR)/mutants
MUTANT_CASES := return-credit entry-31-destination errinj-wait group-2-gate alive-delay entry-27-context \
    entry-3-destination entry-25-resolve

mutant-cases:
	for name in $(MUTANT_CASES); do \
	    run=`python3 tests/mutants/make_case.py $$name $(MUTANT_DIR)/$$name` || exit 1; \
	    if $(call SIM_RUN,$(MUTANT_DIR)/$$name/files.f,eru_tb,$(SIM_NO_ASSERTIONS) +test=$$run) \
	        > $(MUTANT_DIR)/$$name/sim.log 2>&1; then echo "mutant-cases: $$name passed the $$run run"; exit 1; fi; \
	    grep -q '^BENCH FAIL' $(MUTANT_DIR)/$$name/sim.log || { tail -n 5 $(MUTANT_DIR)/$$name/sim.log; exit 1; }; \
	    echo "mutant-cases: $$name caught in $$run: `grep -m 1 '^ERROR' $(MUTANT_DIR)/$$name/sim.log`"; \
	done
