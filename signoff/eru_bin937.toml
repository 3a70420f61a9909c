# Sign-off of release 1.3's layout, built at 1.09375 GHz (make gds GRADE=1094, under build/fast), under the
# 937.5 MHz grade's limits, so that one GDS serves both speed bins. Its figures have rows of their own in
# runs/signoff.csv, apart from the tree's 937.5 MHz layout (signoff/eru.toml) and the faster grade's.
include = ["signoff/eru.limits.toml", "signoff/eru_common.toml", "$bumps", "$storm"]
design = "design.json"

# Every tool's time-out four times its default, as for both grades' own configurations
patience = 4

[vars]
bumps = "flow/eru_power_sources.toml"
storm = "signoff/eru_storm512.toml"
def = "build/fast/route/8_final.def"

[files]
synth = "build/fast/synth/eru.v"
def = "$def"
gds = "build/fast/route/8_final.gds"

# Release 1.0's abstract is frozen for either bin, as in the faster grade's configuration
[frozen]
start = "build/release_1_0/8_final.def"
keep = ["pins", "pin_order", "outline"]
layers = ["M9"]
reason = "either speed grade keeps the abstract that chip integration placed for release 1.0 and changes the power grid on M8 and below only"

# The 937.5 MHz grade's functional constraints on the faster grade's layout; the test modes are the same
[[mode]]
name = "func"
sdc = ["constraints/eru_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/eru_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/eru_capture.sdc"]

# The flush storm counts every SRAM as accessed at the 937.5 MHz grade's 3.5 mW, which the 937.5 MHz limits
# and the macros' Liberty lack
[power]
macro_mw.fakeram_256x64 = 3.5
macro_mw.fakeram7_256x34 = 3.5
macro_mw.fakeram7_256x32 = 3.5
