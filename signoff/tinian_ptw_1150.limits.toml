# Tinian-PTW sign-off limits of the 1.15 GHz grade
# The project's own file: the specification's limits (tinian_ptw.limits.toml) with only the clk period of func and
# mbist, the request, memory and invalidation port budgets and the SRAM power changed, as doc/plan.rst gives them
# under "The 1.15 GHz grade". Each budget keeps its share of the 952 ps period, rounded up, and the SRAM power
# scales with the clock by 1.15 / 1.05, rounded up.

kind = "block"
kit = "asap7"
cells = 160000

# Corners
[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

[limits]
ir_drop_pct = 3

# Signal routing ends at M7, M8 and M9 carry power
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power for analysis
[power.macro_mw]
fakeram_256x128 = 3.29
fakeram7_128x64 = 1.65
fakeram7_64x256 = 2.74

# Core clock
[[timing.clock]]
name = ["clk"]
modes = ["func", "mbist"]
period_ns = 0.869
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# TAP clock
[[timing.clock]]
name = ["tck"]
modes = ["func", "shift", "mbist"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.030]

# L2 TLB request and response ports
[[timing.port]]
name = ["req*", "rsp*"]
modes = ["func", "mbist"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Fabric hub memory port
[[timing.port]]
name = ["mem_*"]
modes = ["func", "mbist"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Invalidation and configuration port
[[timing.port]]
name = ["inv_*"]
modes = ["func", "mbist"]
input_pct = [0.0, 45.2]
output_pct = [0.0, 45.2]

# Test pins, and every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["func", "shift", "mbist"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# One walk every 8 cycles at 64 walk slots, scaling with the slots
[[goal]]
figure = "walk_slot_cycles"
value = "bench_walk_interval * bench_walk_slots"
max = 512

# Outline frozen with the pin order: a 2:1 die at 63% utilization on the routed layout
[[goal]]
figure = "die_area_um2"
max = 66825
