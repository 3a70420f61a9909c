# Sign-off configuration of the eru block at 1.09375 GHz, the faster speed grade: the tree's own layout of that
# grade (make signoff-tree GRADE=1094), built under build/fast. The grade's limits are included unchanged; they
# set each SRAM's accessed power (4.0834 mW), so this file sets no macro power.
include = ["signoff/eru_fast.limits.toml", "signoff/eru_common.toml", "$bumps", "$storm"]
design = "design_fast.json"

# Every tool's time-out four times its default, 240 minutes for the audits, as for the 937.5 MHz grade (run
# records, Sign-off time)
patience = 4

# Bump feed points and the storm window, as for the 937.5 MHz grade
[vars]
bumps = "flow/eru_power_sources.toml"
storm = "signoff/eru_storm512.toml"
# The layout that sign-off reads; CI gives the detail-placed DEF with -D def=...
def = "build/fast/route/8_final.def"

[files]
synth = "build/fast/synth/eru.v"
def = "$def"
gds = "build/fast/route/8_final.gds"

# Release 1.0's abstract is frozen for either grade, so that either drops into the NIC's floorplan: its pins,
# their order on each edge, the outline and the M9 straps where the NIC's bumps land. The start is release
# 1.0's routed layout, rebuilt from its own commit by make release-1.0-start.
[frozen]
start = "build/release_1_0/8_final.def"
keep = ["pins", "pin_order", "outline"]
layers = ["M9"]
reason = "either speed grade keeps the abstract that chip integration placed for release 1.0 and changes the power grid on M8 and below only"

# Modes: the first is the main one. Only the functional constraints change with the grade: the core period
# and the crossings' and reset tree's bounds (constraints/eru_grade_1094.sdc); port budgets stay in ns.
[[mode]]
name = "func"
sdc = ["constraints/eru_func_fast.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/eru_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/eru_capture.sdc"]
