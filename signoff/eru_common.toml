# Sign-off settings that both speed grades share: the SRAM models, what the layout inserts, the test modes' and
# scan pins' budgets, the crossings and their schemes, the unread inputs and the quiesce figures of the bench.
# Included by signoff/eru.toml (937.5 MHz) and signoff/eru_fast.toml (1.09375 GHz); nothing here depends on
# the core clock's period.

# SRAM macros of the kit, simulated with the project's own models
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["models/fakeram7_256x34.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

# Scan chains are swapped in and stitched in the layout, and every flop's clock pin is moved to the
# group gate of its location slice there. The scan flops' SE pins follow the frame-registered scan
# enable, so they are held too. test_mode is held because the layout, not the RTL, decides which
# group gate clocks each flop; all four gates are open while it is 0, and the scan shift simulation
# checks the test modes.
[[inserted]]
hold = { scan_en = 0, test_mode = 0, "SDFH*/SE" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in, their clocks moved to the group gate of their slice, and the chains stitched after global placement"

# Port budgets of the test modes, as the shift and capture constraints give them: functional pins get
# 500 ps of each 1250 ps tester cycle, scan pins 2 ns of their group's 5 ns period
[[timing.port]]
name = ["rxp_*", "dma_*", "host_*", "cpl_*", "tev_*", "tx_*", "conn_*", "apb_*"]
modes = ["shift", "capture"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift", "capture"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Scan pins in functional mode carry nothing; they keep the tightest functional budget
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# Reset inputs: asserted at once, released through their synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset.u_core_sync.stage", "u_reset.u_alive_sync.stage"]
reason = "the core reset pin is asynchronous; its synchronizer and the alive level's twin release it on clk"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_reset.u_apb_sync.stage"]
reason = "the APB reset pin is asynchronous; its synchronizer releases it on the APB clock"

# Levels and toggles between the core and the APB side
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_apb.config_toggle", "u_regs.u_apb.count_request_toggle", "u_reset.u_apb_sync.stage[1]",
        "u_regs.u_core.config_request_toggle", "u_regs.u_core.configured", "u_regs.u_core.count_ack_toggle",
        "u_regs.u_core.errinj_used_toggle", "u_regs.u_core.irq_toggle", "u_reset.core_alive"]
reason = "alive levels and event toggles, each through its own eru_sync; toggles take two stages more than the alive levels"

# Held data beside the toggles
[[crossing]]
scheme = "qualified"
from = ["u_regs.u_apb.held_prescale", "u_regs.u_apb.held_timeout", "u_regs.u_apb.held_max_retry",
        "u_regs.u_apb.held_errinj", "u_regs.u_apb.config_errinj_load", "u_regs.u_apb.config_errinj_seen"]
to = ["u_regs.u_core.prescale", "u_regs.u_core.timeout", "u_regs.u_core.max_retry",
      "u_regs.u_core.errinj_load", "u_regs.u_core.errinj_enable", "u_regs.u_core.errinj_wait",
      "u_regs.u_core.errinj_bit_a",
      "u_regs.u_core.errinj_bit_b", "u_regs.u_core.errinj_double", "u_regs.u_core.errinj_macro",
      "u_regs.u_core.errinj_pending_arm", "u_regs.u_core.errinj_pending_seen"]
reason = "configuration copies loaded on the APB side with the configuration toggle and held, without reset, until the next one, so an APB reset while the toggle crosses leaves them as sent; the core loads them on the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_apb.count_index"]
to = ["u_regs.u_core.count_value"]
reason = "counter index held on the APB side and read by the core on the synchronized request toggle"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_core.count_value"]
to = ["u_regs.u_apb.apb_prdata"]
reason = "counter value loaded in the core with the acknowledge toggle and held, without reset, until the next request, so a core reset while the toggle crosses leaves it as sent; the APB side loads it into the read data on the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_core.epoch"]
to = ["u_regs.u_apb.config_epoch"]
reason = "the core's epoch changes only at the release of the core reset, at least 64 core cycles before the core's alive level rises; the APB side takes it at each rise of the synchronized alive level, so a value taken as a core reset begins is replaced at the next rise"

# Quiesce: its own toggle and held bit to the core, and the core's two levels back
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_apb.quiesce_toggle", "u_regs.u_core.quiesce", "u_regs.u_core.quiesced"]
reason = "the quiesce toggle through four stages, as every toggle, and the core's QUIESCE and QUIESCED levels through two, each in its own eru_sync"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_apb.control_quiesce"]
to = ["u_regs.u_core.quiesce"]
reason = "the written QUIESCE bit is loaded on the APB side with the quiesce toggle and held, without reset, until the next write, so an APB reset while the toggle crosses leaves it as sent; the core loads it on the synchronized toggle"

# Chains may end on APB flops, and the scan outputs are timed on clk. They carry nothing in
# functional mode; the scan shift simulation covers them in the test modes.
[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out"]
modes = ["func"]
reason = "scan outputs are unused in functional mode, whichever domain a chain ends in"

# Input bits that the function never reads
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]",
         "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]",
         "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]",
         "apb_pwdata[30]", "apb_pwdata[31]", "tev_data[0]", "tev_data[1]", "tev_data[2]",
         "tev_data[3]", "tev_data[4]", "tev_data[5]", "tev_data[6]", "tev_data[7]", "tev_data[8]",
         "tev_data[9]"]
reason = "APB addresses are word aligned, no register holds more than 17 bits, and tev_data[9:0] is reserved and ignored"

# Quiesce figures of the bench: host_ready low from the seventh clk edge after the write's pready, and the
# drain with destinations that never answer within the bound of the specification (Time to QUIESCED) for the
# retry run's case, TIMEOUT 8, PRESCALE 3, MAX_RETRY 1 and a longest chain of 36
[[goal]]
figure = "bench_quiesce_ready_low_edges"
max = 7

[[goal]]
figure = "bench_quiesce_unanswered_cycles"
max = 10520
