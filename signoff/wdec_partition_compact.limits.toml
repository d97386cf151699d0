# Sign-off limits of the decoder partition in the compact outline, from its specification
kind = "block"
kit  = "asap7"

# planned size: ceiling of twice the estimate of 23,000 cells
cells = 46000

[limits]
# 3% at 1.25 times the power-virus power is 2.4% at that power, shared
# between the levels: 0.4% in the partition and 2.0% in the top
ir_drop_pct = 0.4

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 0.9434
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.028]

# ---------------------------------------------------------------- goals
# compact outline: 60% utilization of the synthesized area with macros
# (6,240 um2), against 52% in release 1.x
[[goal]]
figure = "die_area_um2"
max    = 10400.0
