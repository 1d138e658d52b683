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
