# Sign-off configuration of the eru block at 937.5 MHz: the tree's own layout (make signoff-tree). Release
# 1.2, the release, is signed off from its own commit (make signoff).
include = ["signoff/eru.limits.toml", "signoff/eru_common.toml", "$bumps", "$storm"]
design = "$design"

# Every tool's time-out four times its default, 240 minutes for the audits: the clock and constraint audits
# of the test modes took up to 82 min here beside other runs and ran past the 60-minute time-out on a slower
# host of the same kind (run records, Sign-off time)
patience = 4

# Bump feed points of the power grid, written by flow/pdn.tcl. With
# -D bumps=flow/eru_power_sources_shifted.toml both arrays are shifted by half a pitch.
# Power and IR take the window of one storm of the bench's workload run: the storm over all 512
# destinations, which draws the more power, or with -D storm=signoff/eru_storm64.toml the one over 64.
# make bench-period runs the bench at another core period with -D design=(a copy of design.json).
[vars]
bumps = "flow/eru_power_sources.toml"
storm = "signoff/eru_storm512.toml"
design = "design.json"
# The layout that sign-off reads; CI gives the detail-placed DEF with -D def=...
def = "build/route/8_final.def"

[files]
synth = "build/synth/eru.v"
def = "$def"
gds = "build/route/8_final.gds"

# Release 1.0's abstract is frozen: its pins, their order on each edge and the outline, and the M9 straps
# where the NIC's bumps land. The start is release 1.0's routed layout, rebuilt from its own commit by
# make release-1.0-start.
[frozen]
start = "build/release_1_0/8_final.def"
keep = ["pins", "pin_order", "outline"]
layers = ["M9"]
reason = "every later layout keeps the abstract that chip integration placed for release 1.0 and changes the power grid on M8 and below only"

# Modes: the first is the main one
[[mode]]
name = "func"
sdc = ["constraints/eru_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/eru_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/eru_capture.sdc"]

# The flush storm counts every SRAM as accessed, at 3.5 mW each, which the macros' Liberty lacks
[power]
macro_mw.fakeram_256x64 = 3.5
macro_mw.fakeram7_256x34 = 3.5
macro_mw.fakeram7_256x32 = 3.5
