kind = "block"
kit = "asap7"
cells = 38000

[timing]

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"

[power.macro_mw]
fakeram_256x128 = 4.0
fakeregfile_64x64 = 1.0
fakeram7_64x28 = 1.0

# Outline at RTL freeze: cells, taps and macros of the signed-off L1
# (15,691 um2) at 56% of the core, with the 1.08 um die margin.
[[goal]]
figure = "die_area_um2"
max = 28870.0
