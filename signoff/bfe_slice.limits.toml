# bfe_slice: the hardened slice, four copies under bfe_top
kind = "block"
kit = "asap7"
cells = 48000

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
ir_drop_pct = 0.5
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

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram7_256x34 = 1.5
macro_mw.fakeregfile_64x64 = 1.2

# outline: 52% starting utilization of the frozen netlist gives a 115.29 um square die
[[goal]]
figure = "die_area_um2"
min = 13160
max = 13425

# the slice is square
[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 0.999
max = 1.001
