kind = "block"
kit = "asap7"
cells = 40000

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
fakeram7_64x28 = 1.0

# Outline at RTL freeze: the base revision at 52% and the final revision,
# about 8% more cells, at 56% in the same die (80.838 x 75.33 um).
[[goal]]
figure = "die_area_um2"
max = 6090.0
