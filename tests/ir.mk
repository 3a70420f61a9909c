# Static IR drop of the shift workload on the final layout: activity from a gate-level scan shift
# simulation with random fill, cell power at TT with every SRAM idle (flow/ir_shift.tcl), each rail
# solved on the layout's grid from the planned bump feed points and from the arrays shifted by half
# a pitch (flow/ir_solve.tcl), judged against the specification's ir_drop_pct by scripts/ir_report.py.
# ir-shift-negative shows that the judgement fails a drop over the limit, a pin without simulated
# activity, and an SRAM without its idle power in either table.

.PHONY: ir-shift ir-shift-negative

IR_SHIFT_DIR := $(TESTS_DIR)/ir_shift
IR_SHIFT_DB ?= $(BACKEND_DIR)/8_final.odb
IR_SHIFT_SPEF ?= $(BACKEND_DIR)/8_final.spef
IR_SHIFT_DEF ?= $(BACKEND_DIR)/8_final.def
IR_SHIFT_SEED ?= 1
IR_SHIFT_THREADS ?= 4
# The specification's limit on the drop at the workload's power (3% at 1.25 times it), TT supply
IR_SHIFT_LIMIT_PCT := $(shell python3 -c 'import tomllib; print(tomllib.load(open("signoff/eru.limits.toml", "rb"))["limits"]["ir_drop_pct"])')
IR_SHIFT_SUPPLY_V := 0.7
IR_SHIFT_CASES := planned shifted
IR_SHIFT_SOURCES_planned := flow/eru_power_sources.toml
IR_SHIFT_SOURCES_shifted := flow/eru_power_sources_shifted.toml
# Feed point size: the width of the M9 strap under the bump, as sign-off's source boxes
IR_SHIFT_FEED_UM := 1.52
# Each SRAM idle, at 0.3 mW on top of its Liberty power (specification, Power grid and IR drop)
IR_SHIFT_SRAM_IDLE_MW := 0.3

$(IR_SHIFT_DIR)/netlist.v: $(IR_SHIFT_DB) tests/scan/write_netlist.tcl
	mkdir -p $(IR_SHIFT_DIR)
	NETLIST_DB=$(IR_SHIFT_DB) NETLIST_OUT=$@ $(PNR_RUN) -threads 4 tests/scan/write_netlist.tcl > $(IR_SHIFT_DIR)/netlist.log 2>&1 \
	    || { tail -n 20 $(IR_SHIFT_DIR)/netlist.log; exit 1; }

$(IR_SHIFT_DIR)/cells.v:
	test -d "$(SCAN_LIB_DIR)"
	mkdir -p $(IR_SHIFT_DIR)
	yosys -q -l $(IR_SHIFT_DIR)/cells.log -p '$(foreach lib,$(SCAN_LIBERTY),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@'

# The dump of the shift window, from the simulation run in the folder
$(IR_SHIFT_DIR)/shift.vcd: $(IR_SHIFT_DIR)/netlist.v $(IR_SHIFT_DIR)/cells.v $(SCAN_MODELS) tests/ir/shift_activity_tb.sv
	printf '%s\n' $(abspath $(IR_SHIFT_DIR)/cells.v $(SCAN_MODELS) $(IR_SHIFT_DIR)/netlist.v tests/ir/shift_activity_tb.sv) \
	    > $(IR_SHIFT_DIR)/files.f
	rm -f $@
	cd $(IR_SHIFT_DIR) && $(call SIM_RUN,files.f,shift_activity_tb,+seed=$(IR_SHIFT_SEED) +dump=shift.vcd) > sim.log 2>&1 \
	    || { tail -n 20 sim.log; exit 1; }
	grep -q '^SHIFT ACTIVITY DONE' $(IR_SHIFT_DIR)/sim.log || { tail -n 20 $(IR_SHIFT_DIR)/sim.log; exit 1; }
	@grep '^shift activity:' $(IR_SHIFT_DIR)/sim.log

$(IR_SHIFT_DIR)/instances.tsv: $(IR_SHIFT_DIR)/shift.vcd $(IR_SHIFT_SPEF) flow/ir_shift.tcl constraints/eru_shift.sdc
	rm -f $@
	LAYOUT_THREADS=$(IR_SHIFT_THREADS) IR_DB=$(IR_SHIFT_DB) IR_SPEF=$(IR_SHIFT_SPEF) IR_VCD=$(IR_SHIFT_DIR)/shift.vcd \
	    IR_VCD_SCOPE=shift_activity_tb/dut IR_SDC=constraints/eru_shift.sdc IR_DIR=$(IR_SHIFT_DIR) \
	    IR_SRAM_IDLE_MW=$(IR_SHIFT_SRAM_IDLE_MW) \
	    $(PNR_RUN) -threads $(IR_SHIFT_THREADS) flow/ir_shift.tcl > $(IR_SHIFT_DIR)/power.log 2>&1 \
	    || { rm -f $@; tail -n 20 $(IR_SHIFT_DIR)/power.log; exit 1; }
	grep -q '^ir_shift: done' $(IR_SHIFT_DIR)/power.log || { rm -f $@; exit 1; }

# OpenROAD solves the grid, as sign-off does: the layout tool's solver spreads each SRAM's current
# over its supply stripes and reports the worst of them, which read up to 2.5 times sign-off's drop
# at the SRAMs (tool notes, IR drop of the shift workload). Each solve takes about a minute.
IR_SHIFT_OPENROAD = openroad -no_init -no_splash -threads $(IR_SHIFT_THREADS) -exit

$(IR_SHIFT_DIR)/solved: $(IR_SHIFT_DIR)/instances.tsv $(IR_SHIFT_DEF) flow/ir_solve.tcl scripts/ir_sources.py \
    $(foreach case,$(IR_SHIFT_CASES),$(IR_SHIFT_SOURCES_$(case)))
	rm -f $@
	$(foreach case,$(IR_SHIFT_CASES),mkdir -p $(IR_SHIFT_DIR)/$(case); \
	    $(foreach net,VDD VSS,python3 scripts/ir_sources.py $(IR_SHIFT_SOURCES_$(case)) $(net) \
	        $(if $(filter VDD,$(net)),$(IR_SHIFT_SUPPLY_V),0) $(IR_SHIFT_FEED_UM) $(IR_SHIFT_DIR)/$(case)/$(net).vsrc;))
	IR_THREADS=$(IR_SHIFT_THREADS) IR_DEF=$(IR_SHIFT_DEF) IR_POWER=$(IR_SHIFT_DIR)/instances.tsv \
	    IR_SUPPLY_V=$(IR_SHIFT_SUPPLY_V) IR_DIR=$(IR_SHIFT_DIR) IR_CASES="$(IR_SHIFT_CASES)" \
	    $(IR_SHIFT_OPENROAD) flow/ir_solve.tcl > $(IR_SHIFT_DIR)/ir.log 2>&1 \
	    || { tail -n 20 $(IR_SHIFT_DIR)/ir.log; exit 1; }
	grep -q '^ir_solve: done' $(IR_SHIFT_DIR)/ir.log
	touch $@

ir-shift: $(IR_SHIFT_DIR)/solved scripts/ir_report.py
	python3 scripts/ir_report.py $(IR_SHIFT_DIR) $(IR_SHIFT_LIMIT_PCT) $(IR_SHIFT_SUPPLY_V) $(IR_SHIFT_SRAM_IDLE_MW) $(IR_SHIFT_CASES)

# A pin voltage over the limit, an activity report with a pin the simulation did not reach, and an
# SRAM counted without its idle power in the SRAM report and in the instance table
ir-shift-negative: $(IR_SHIFT_DIR)/solved scripts/ir_report.py tests/cases/ir_damage.py
	rm -rf $(IR_SHIFT_DIR)/damaged_drop $(IR_SHIFT_DIR)/damaged_activity $(IR_SHIFT_DIR)/damaged_sram \
	    $(IR_SHIFT_DIR)/damaged_instances
	python3 tests/cases/ir_damage.py $(IR_SHIFT_DIR) $(IR_SHIFT_DIR)/damaged_drop drop $(IR_SHIFT_CASES)
	python3 tests/cases/ir_damage.py $(IR_SHIFT_DIR) $(IR_SHIFT_DIR)/damaged_activity activity $(IR_SHIFT_CASES)
	python3 tests/cases/ir_damage.py $(IR_SHIFT_DIR) $(IR_SHIFT_DIR)/damaged_sram sram $(IR_SHIFT_CASES)
	python3 tests/cases/ir_damage.py $(IR_SHIFT_DIR) $(IR_SHIFT_DIR)/damaged_instances instances $(IR_SHIFT_CASES)
	if python3 scripts/ir_report.py $(IR_SHIFT_DIR)/damaged_drop $(IR_SHIFT_LIMIT_PCT) $(IR_SHIFT_SUPPLY_V) $(IR_SHIFT_SRAM_IDLE_MW) \
	    $(IR_SHIFT_CASES) > $(IR_SHIFT_DIR)/damaged_drop.log; then echo "ir_report passed a drop over the limit"; exit 1; fi
	grep -q 'OVER LIMIT' $(IR_SHIFT_DIR)/damaged_drop.log
	if python3 scripts/ir_report.py $(IR_SHIFT_DIR)/damaged_activity $(IR_SHIFT_LIMIT_PCT) $(IR_SHIFT_SUPPLY_V) $(IR_SHIFT_SRAM_IDLE_MW) \
	    $(IR_SHIFT_CASES) > $(IR_SHIFT_DIR)/damaged_activity.log; then echo "ir_report passed a pin without activity"; exit 1; fi
	grep -q 'pins without simulated activity' $(IR_SHIFT_DIR)/damaged_activity.log
	if python3 scripts/ir_report.py $(IR_SHIFT_DIR)/damaged_sram $(IR_SHIFT_LIMIT_PCT) $(IR_SHIFT_SUPPLY_V) $(IR_SHIFT_SRAM_IDLE_MW) \
	    $(IR_SHIFT_CASES) > $(IR_SHIFT_DIR)/damaged_sram.log; then echo "ir_report passed an SRAM without its idle power"; exit 1; fi
	grep -q 'without the idle power' $(IR_SHIFT_DIR)/damaged_sram.log
	if python3 scripts/ir_report.py $(IR_SHIFT_DIR)/damaged_instances $(IR_SHIFT_LIMIT_PCT) $(IR_SHIFT_SUPPLY_V) \
	    $(IR_SHIFT_SRAM_IDLE_MW) $(IR_SHIFT_CASES) > $(IR_SHIFT_DIR)/damaged_instances.log; then \
	    echo "ir_report passed an instance table without an SRAM's idle power"; exit 1; fi
	grep -q 'instances.tsv counts SRAM' $(IR_SHIFT_DIR)/damaged_instances.log
	@echo "ir_report caught all four damaged inputs"

# Drop maps for the IR results: the flush storm from sign-off's power and IR run, the shift workload
# from the run above, both with the planned bumps
IR_MAP_STORM_DIR ?= $(GRADE_BUILD)/signoff_full/ir
IR_MAP_STORM_SOURCES ?= flow/eru_power_sources.toml

.PHONY: ir-maps

ir-maps: doc/ir_map_storm.png doc/ir_map_shift.png

doc/ir_map_storm.png: $(IR_MAP_STORM_DIR)/VDD.voltage.csv $(IR_MAP_STORM_DIR)/VSS.voltage.csv $(IR_MAP_STORM_SOURCES) \
    $(LAYOUT_DIR)/macros.rpt scripts/ir_map.py
	python3 scripts/ir_map.py $(wordlist 1,4,$^) $(IR_SHIFT_SUPPLY_V) $(IR_SHIFT_LIMIT_PCT) $@

doc/ir_map_shift.png: $(IR_SHIFT_DIR)/solved $(IR_SHIFT_SOURCES_planned) $(LAYOUT_DIR)/macros.rpt scripts/ir_map.py
	python3 scripts/ir_map.py $(IR_SHIFT_DIR)/planned/VDD.voltage.csv $(IR_SHIFT_DIR)/planned/VSS.voltage.csv \
	    $(IR_SHIFT_SOURCES_planned) $(LAYOUT_DIR)/macros.rpt $(IR_SHIFT_SUPPLY_V) $(IR_SHIFT_LIMIT_PCT) $@

# Static IR drop over every bump alignment: both arrays moved together anywhere within one pitch,
# each rail solved at every feed-point event and between them (flow/ir_sweep.tcl), for the storm
# (sign-off's instance powers, SRAMs at sign-off's allowance) and the shift workload (powers of the
# run above, SRAMs idle). The layout tool's solver sweeps every place. OpenROAD then solves again,
# with sign-off's solver model, the IR_SWEEP_CONFIRM_COUNT worst places of each rail and workload by
# cell drop and by SRAM drop, the local peaks of a fine round and the planned and half-pitch places,
# on a DEF or on sign-off's own database (IR_SWEEP_CONFIRM_DB), and both solvers sample y every
# IR_SWEEP_CONFIRM_FINE_UM around the worst confirmed places. The layout tool's solver spreads an
# SRAM's current over its supply stripes, so its SRAM figures are used for ranking only.
.PHONY: ir-sweep ir-sweep-negative ir-sweep-maps

IR_SWEEP_DIR := $(TESTS_DIR)/ir_sweep
IR_SWEEP_RUN ?= $(PNR_RUN)
IR_SWEEP_DB ?= $(BACKEND_DIR)/8_final.odb
IR_SWEEP_CONFIRM_RUN ?= openroad -no_init -no_splash -exit
IR_SWEEP_CONFIRM_DB ?= $(BACKEND_DIR)/8_final.def
IR_SWEEP_CONFIRM_COUNT ?= 20
IR_SWEEP_MACROS ?= $(LAYOUT_DIR)/macros.rpt
IR_SWEEP_WORKLOADS ?= storm shift
IR_SWEEP_POWER_storm ?= $(GRADE_BUILD)/signoff_full/power/instances.tsv
IR_SWEEP_SRAM_storm := $(if $(GRADE_SUFFIX),signoff/eru_fast.limits.toml,signoff/eru.toml)
IR_SWEEP_POWER_shift ?= $(IR_SHIFT_DIR)/instances.tsv
# The shift table already holds each SRAM's idle power (flow/ir_shift.tcl), so nothing is added to it
IR_SWEEP_SRAM_shift := 0
IR_SWEEP_PROCS ?= 8
IR_SWEEP_STEP_UM ?= 5
IR_SWEEP_FINE_UM ?= 0.2
IR_SWEEP_CONFIRM_FINE_UM ?= 0.04

# Arguments: database, confirmation database, output folder, --workload options
ir_sweep_command = python3 scripts/ir_sweep.py --runner "$(IR_SWEEP_RUN)" --db $(1) \
    --confirm-runner "$(IR_SWEEP_CONFIRM_RUN)" --confirm-db $(2) --confirm $(IR_SWEEP_CONFIRM_COUNT) \
    --confirm-fine $(IR_SWEEP_CONFIRM_FINE_UM) --out $(3) \
    --procs $(IR_SWEEP_PROCS) --step $(IR_SWEEP_STEP_UM) --fine $(IR_SWEEP_FINE_UM) --supply $(IR_SHIFT_SUPPLY_V) \
    --limit $(IR_SHIFT_LIMIT_PCT) $(4)

ir-sweep: $(IR_SWEEP_DB) $(IR_SWEEP_CONFIRM_DB) $(IR_SWEEP_MACROS) \
    $(foreach workload,$(IR_SWEEP_WORKLOADS),$(IR_SWEEP_POWER_$(workload))) \
    flow/ir_sweep.tcl flow/bump_feeds.tcl scripts/ir_sweep.py scripts/ir_map.py
	rm -rf $(IR_SWEEP_DIR)
	$(call ir_sweep_command,$(IR_SWEEP_DB),$(IR_SWEEP_CONFIRM_DB),$(IR_SWEEP_DIR),$(foreach workload,$(IR_SWEEP_WORKLOADS),\
	    --workload $(workload) $(IR_SWEEP_POWER_$(workload)) $(IR_SWEEP_SRAM_$(workload)))) --macros $(IR_SWEEP_MACROS)

# Drop maps of the storm at each rail's worst confirmed place, from the last make ir-sweep
ir-sweep-maps: doc/ir_map_sweep_VDD.png doc/ir_map_sweep_VSS.png

doc/ir_map_sweep_%.png: $(IR_SWEEP_DIR)/ir_sweep_%_worst.png
	cp $< $@

# The grid of the first release fails on VDD in the storm where both arrays sit about 20 um east
# and 24 um north of the planned place, so the sweep must fail on that layout. IR_SWEEP_NEGATIVE_POWER
# should be the storm's instance table of a sign-off run of that layout.
IR_SWEEP_NEGATIVE_DB ?= $(RELEASE_START_DIR)/8_final.odb
IR_SWEEP_NEGATIVE_CONFIRM_DB ?= $(RELEASE_START_DIR)/8_final.def
IR_SWEEP_NEGATIVE_POWER ?= $(IR_SWEEP_POWER_storm)

ir-sweep-negative: $(IR_SWEEP_NEGATIVE_CONFIRM_DB) $(IR_SWEEP_NEGATIVE_POWER) flow/ir_sweep.tcl flow/bump_feeds.tcl \
    scripts/ir_sweep.py
	rm -rf $(IR_SWEEP_DIR)_negative
	if $(call ir_sweep_command,$(IR_SWEEP_NEGATIVE_DB),$(IR_SWEEP_NEGATIVE_CONFIRM_DB),$(IR_SWEEP_DIR)_negative,\
	    --workload storm $(IR_SWEEP_NEGATIVE_POWER) $(IR_SWEEP_SRAM_storm)) --rails VDD > $(IR_SWEEP_DIR)_negative.log; then \
	    cat $(IR_SWEEP_DIR)_negative.log; echo "ir_sweep passed the first release's grid"; exit 1; fi
	cat $(IR_SWEEP_DIR)_negative.log
	grep -q '^ir_sweep: FAIL, [0-9]* alignments over their bar' $(IR_SWEEP_DIR)_negative.log
	grep -Eq '^ +[1-9][0-9]* confirmed over' $(IR_SWEEP_DIR)_negative.log
	@echo "ir_sweep failed the first release's grid, as it must"

# The storm's drop at named bump alignments: the planned place and the worst places of the last whole sweep of
# release 1.2's grid (ir-sweep-6: VDD at (5.861, 23.68) um, VSS at (28.341, 1.08) um), solved with sign-off's
# solver model on the grade's storm powers, with the feed files that sign-off's ir check takes
# (-D bumps=FILE). The bad input is a limit of 0.5%, which every place must fail.
.PHONY: ir-places ir-places-negative
IR_PLACES_DIR := $(TESTS_DIR)/ir_places
IR_PLACES ?= planned:0:0 vdd_worst:5.861:23.68 vss_worst:28.341:1.08
# Layer resistance factors for sizing a grid change, such as "M7 0.5"; empty for the layout as built
IR_PLACES_SCALE ?=

ir_places_command = python3 scripts/ir_places.py --runner "$(IR_SWEEP_CONFIRM_RUN)" --def $(IR_SWEEP_CONFIRM_DB) \
    --power $(IR_SWEEP_POWER_storm) --sram $(IR_SWEEP_SRAM_storm) --supply $(IR_SHIFT_SUPPLY_V) \
    --scale "$(IR_PLACES_SCALE)" $(1) $(IR_PLACES)

ir-places: $(IR_SWEEP_CONFIRM_DB) $(IR_SWEEP_POWER_storm) flow/ir_sweep.tcl flow/bump_feeds.tcl scripts/ir_places.py
	$(call ir_places_command,--limit $(IR_SHIFT_LIMIT_PCT) --out $(IR_PLACES_DIR))

ir-places-negative: $(IR_SWEEP_CONFIRM_DB) $(IR_SWEEP_POWER_storm) flow/ir_sweep.tcl flow/bump_feeds.tcl scripts/ir_places.py
	@if $(call ir_places_command,--limit 0.5 --out $(IR_PLACES_DIR)_negative) > $(IR_PLACES_DIR)_negative.log 2>&1; then \
	    cat $(IR_PLACES_DIR)_negative.log; echo "ir_places passed a 0.5% limit"; exit 1; fi
	@grep -c '^ir_places: FAIL VDD\|^ir_places: FAIL VSS' $(IR_PLACES_DIR)_negative.log | grep -qx 6
	@echo "ir_places failed every place at a 0.5% limit, as it must"
