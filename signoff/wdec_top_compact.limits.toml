# Sign-off limits of the decoder top level in the compact outline, from its specification
kind = "block"
kit  = "asap7"

# planned size of the top's own logic: ceiling of twice the estimate of 14,000 cells
cells = 28000

[limits]
# 3% at 1.25 times the power-virus power is 2.4% at that power, shared
# between the levels: 2.0% in the top and 0.4% in each partition
ir_drop_pct = 2.0

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# ---------------------------------------------------------------- clocks
[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 0.9434
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = "fabric_clk"
modes          = ["func"]
period_ns      = 1.876
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.028]

# ---------------------------------------------------------------- ports
# compressed input, west edge: the weight DMA sits across the core
[[timing.port]]
name      = "s_axis_*"
modes     = ["func"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# weight output, east edge: the weight buffer is adjacent
[[timing.port]]
name      = "m_axis_*"
modes     = ["func"]
input_ns  = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# AHB-Lite, south edge, on the fabric clock
[[timing.port]]
name      = "ahb_*"
modes     = ["func"]
input_ns  = [0.0, 0.845]
output_ns = [0.0, 0.845]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# any other port in functional mode, such as scan pins held by the tester
[[timing.port]]
name       = "*"
modes      = ["func"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 10

# every port in scan shift at 100 MHz
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# ---------------------------------------------------------------- goals
# sustained rate: one output word every two cycles over the power-virus window
[[goal]]
figure = "bench_cycles_per_word"
max    = 2.0

# compact outline: two compact partitions and the 12 um channel wide, about
# 5:4, with a spine tall enough for the 42 um staging macros
[[goal]]
figure = "die_area_um2"
max    = 56300.0
