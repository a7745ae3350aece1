# bfe_top: the shared top with four bfe_slice partitions
kind = "block"
kit = "asap7"
cells = 28000

# aged corners: the kit's views, with the late cell derate raised by the 6% aging factor in the SDC
[[corner]]
name = "SS"
role = "slow"
rc = "max"
[[corner]]
name = "SS_aged"
role = "slow"
rc = "max"
[[corner]]
name = "TT"
role = "typical"
rc = "nom"
[[corner]]
name = "FF"
role = "fast"
rc = "min"
[[corner]]
name = "FF_aged"
role = "fast"
rc = "min"

[limits]
ir_drop_pct = 1.5
clock_slew_ps = 40

[timing]
max_slew_ns = 0.060

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "pr_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "rp_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "ring_in_*"
modes = ["func", "shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "ring_out_*"
modes = ["func", "shift"]
output_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# every other port in shift, scan included: 40% of the 10 ns shift period outside
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_64x256 = 2.0
macro_mw.fakeram_256x64 = 2.0

# sustained conflict-free rate with LANES = 8 (64 / LANES cycles)
[[goal]]
figure = "bench_cycles_per_bitstring"
max = 8.0

# accept to first replica, without conflicts (64 / LANES + 20 cycles)
[[goal]]
figure = "bench_first_replica_latency"
max = 28

# outline: four 115.29 um slices with 12 um channels and the ingress and emission strips, 424.44 x 282.96 um
[[goal]]
figure = "die_area_um2"
max = 121300

# the top is a 3:2 rectangle
[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.49
max = 1.51
