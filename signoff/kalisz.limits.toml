kind = "block"
kit = "asap7"
cells = 24000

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

[[timing.clock]]
name = "apb_clk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

[[timing.port]]
name = "disp*"
modes = ["func"]
input_ns = [0.05, 0.50]
output_ns = [0.0, 0.50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "ret_*"
modes = ["func"]
output_ns = [0.0, 0.56]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "l2*"
modes = ["func"]
input_ns = [0.05, 0.68]
output_ns = [0.0, 0.68]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.05, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M7"

[[goal]]
figure = "bench_return_gbps"
min = 102.0

# Outline at RTL freeze: four quadrants and three 12 um channels across,
# quadrant row, 12 um spine and L1 down, 3 um edge bands (365.364 x 191.70 um).
[[goal]]
figure = "die_area_um2"
max = 70041.0
