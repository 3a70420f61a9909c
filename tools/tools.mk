# Tool commands, included by the top Makefile
#
# gatesyn synthesizes, eqcheck proves the netlist against the RTL, poppy simulates, and laypnr runs
# the layout stages (it takes OpenROAD's command line and Tcl).

SYNTH_CMD = gatesyn
EQ_CMD = eqcheck
SIM_CMD = poppy
PNR_CMD = laypnr

# CI's first step: every one of the four must be on PATH, or the run fails
.PHONY: tools-installed
tools-installed:
	@missing=""; \
	for command in $(SYNTH_CMD) $(EQ_CMD) $(SIM_CMD) $(PNR_CMD); do \
	    command -v $$command > /dev/null || missing="$$missing $$command"; \
	done; \
	if [ -n "$$missing" ]; then echo "tools-installed: not installed:$$missing"; exit 1; fi; \
	echo "tools-installed: $(SYNTH_CMD) $(EQ_CMD) $(SIM_CMD) $(PNR_CMD)"

# Pinned so that runs repeat on a shared machine; the netlist is the same at any thread count
SYNTH_THREADS ?= 8
EQ_THREADS ?= 8

# Tool versions go into each stage's stamp, so a new tool reruns the stage
SYNTH_VERSION := $(shell $(SYNTH_CMD) --version 2>/dev/null | head -n 1)
EQ_VERSION := $(shell $(EQ_CMD) --version 2>/dev/null | head -n 1)
PNR_VERSION := $(shell $(PNR_CMD) --version 2>/dev/null | head -n 1)

# Synthesis: $(SYNTH_RUN) files=LIST out=DIR sdc=FILE [tracker_depth=N]
SYNTH_RUN = $(SYNTH_CMD) tools/synth.tcl threads=$(SYNTH_THREADS)
SYNTH_TOOL_FILES = tools/synth.tcl

# Equivalence of a netlist with the RTL: $(EQ_RUN) NETLIST STAGES LIST DIR [TRACKER_DEPTH]
EQ_RUN = EQ_THREADS=$(EQ_THREADS) tools/eqcheck.sh
EQ_TOOL_FILES = tools/eqcheck.sh

# Layout stages: OpenROAD's Tcl, run by the layout tool
PNR_RUN = $(PNR_CMD) -no_splash -exit

# Sourced by the hand-off sessions after the database and parasitics are read, so that the views
# carry sign-off's delays
PNR_SIGNOFF_DELAYS = tools/signoff_delays.tcl

# Equivalence of a layout netlist with the RTL, scan held off: $(EQ_PLACED_RUN) NETLIST STAGES LIST DIR [TRACKER_DEPTH]
EQ_PLACED_RUN = EQ_THREADS=$(EQ_THREADS) tools/eqcheck_placed.sh
EQ_PLACED_TOOL_FILES = tools/eqcheck_placed.sh

# The same on the stitched, placed netlist, with the first clk tick after power-up taken as power-up,
# and its bad input, which must be found different. Budget 10 min, against about 15 s and 2.5 min.
EQ_STITCHED_RUN = EQ_THREADS=$(EQ_THREADS) EQ_BUDGET=600 EQ_POWER_UP_TICK=1 tools/eqcheck_placed.sh
EQ_STITCHED_NEGATIVE_RUN = EQ_THREADS=$(EQ_THREADS) EQ_BUDGET=600 EQ_POWER_UP_TICK=1 EQ_EXPECT=different \
    tools/eqcheck_placed.sh
