# Simulator command for the project's own simulation checks (scan shift, four-state reset check)
#
# poppy compiles and runs in one step, in four states, and exits 1 on $error or a failed
# assertion. Sources without a timescale of their own take 1ns/1ps.

SIM_CMD ?= poppy
SIM_THREADS ?= 4

# $(call SIM_RUN,FILE_LIST,TOP,PLUSARGS)
SIM_RUN = $(SIM_CMD) sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --timescale 1ns/1ps \
    -f $(1) --top $(2) $(3)

# Leaves out the RTL's assertions, as sign-off's mutant check does
SIM_NO_ASSERTIONS := --no-assert
