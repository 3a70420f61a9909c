# Fulgurite ERU, faster speed grade: the specification's limits for the eru block with its core clock at
# 1.09375 GHz, 1.4 times the 781.25 MHz beat rate of 400 Gb/s on 512 bits. Everything else is the
# 937.5 MHz grade's: test clocks, APB clock, uncertainty, drive and load, port budgets, throughput and the
# outline.
kind = "block"
kit = "asap7"

# Twice the planned 50,000 cells, as a ceiling on synthesis
cells = 100000

[limits]
# 3% per rail at 1.25 times the workload's power; static drop scales with current, so 3 / 1.25
ir_drop_pct = 2.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Each SRAM at 3.5 mW accessed at 937.5 MHz; its access energy is per cycle, so at 1.09375 GHz it counts
# 3.5 x 1.09375 / 0.9375 = 4.0833 mW
[power]
macro_mw.fakeram_256x64 = 4.0834
macro_mw.fakeram7_256x34 = 4.0834
macro_mw.fakeram7_256x32 = 4.0834

# Functional mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.914286
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# Shift and capture: the tester's clock on port clk and the four group clocks, as in the 937.5 MHz grade
[[timing.clock]]
name = ["tclk"]
modes = ["shift", "capture"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["scan_g0", "scan_g1", "scan_g2", "scan_g3"]
modes = ["shift", "capture"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.030]

# Any other clock, such as one generated inside the block, in any mode
[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.010, 0.030]

# Drive and load of every port, in every mode
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

# Functional port budgets: external delay, counted from the mean clock arrival at the registers. The NIC's
# wires and neighbouring registers are the same for either grade, so the delays stay those of the
# statement of work in ns, and the block keeps the rest of the shorter period.
[[timing.port]]
name = ["rxp_*", "dma_*"]
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]

[[timing.port]]
name = ["host_*", "cpl_*"]
modes = ["func"]
input_ns = [0.0, 0.480]
output_ns = [0.0, 0.480]

[[timing.port]]
name = ["tev_*", "tx_*", "conn_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# Stated throughput, from the bench's FIGURE lines, at the faster clock too
[[goal]]
figure = "bench_intake_events_per_cycle"
min = 1.0

[[goal]]
figure = "bench_flush_descriptors_per_cycle"
min = 1.0

# The same outline as the 937.5 MHz grade, so that either grade drops into the NIC's floorplan:
# 512 rows by 4,117 sites (222.318 x 138.24 um = 30,733.24 um2)
[[goal]]
figure = "die_area_um2"
min = 30733
max = 30734

# Checks that each bench run makes against the model and scoreboard, at 0.914286 ns: floors at 0.9 of the
# counts of the bench that is locked beside these limits, so that no run is dropped or cut short

[[goal]]
figure = "bench_checks_workload"
min = 201000

[[goal]]
figure = "bench_checks_normal"
min = 97000

[[goal]]
figure = "bench_checks_races"
min = 93000

[[goal]]
figure = "bench_checks_late_ack"
min = 45000

[[goal]]
figure = "bench_checks_stall"
min = 41000

[[goal]]
figure = "bench_checks_sweeper"
min = 197000

[[goal]]
figure = "bench_checks_retry"
min = 58000

[[goal]]
figure = "bench_checks_core_reset"
min = 144000

[[goal]]
figure = "bench_checks_apb_reset"
min = 112000

[[goal]]
figure = "bench_checks_secded"
min = 259000

[[goal]]
figure = "bench_checks_registers"
min = 184000

[[goal]]
figure = "bench_checks_random"
min = 126000
