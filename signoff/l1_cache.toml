include = "signoff/l1_cache.limits.toml"
design = "designs/l1_cache.json"

[files]
synth = "build/flow/l1_cache/synth/l1_cache.v"
odb   = "build/flow/l1_cache/clean/l1_cache.odb"
gds   = "build/flow/l1_cache/gds/l1_cache.gds"

[[mode]]
name = "func"
sdc = ["constraints/l1_cache_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/l1_cache_shift.sdc"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------
# Every port is driven by or lands on a register that keeps 20% of the period
# inside the partition, and the top's wiring gets the other 80%.
# Requests come from the slot register in the spine next to the north edge, so the partition keeps 40% of the period for them.
[[timing.port]]
name = "req_*"
input_pct = [0.0, 60.0]

# The L2 ports come straight across the top's edge band from pins with a 680 ps outside budget, so the partition keeps 40% of the period for their inputs.
[[timing.port]]
name = "l2*"
input_pct = [0.0, 60.0]

[[timing.port]]
name = "*"
input_pct = [0.0, 80.0]
output_pct = [0.0, 80.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# ------------------------------------------------------------------------------
# Inserted logic
# ------------------------------------------------------------------------------
[[inserted]]
hold = { scan_en = 0, scan_in = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops are swapped in and stitched after synthesis, so the synthesized netlist has no scan path."

# ------------------------------------------------------------------------------
# Allowed structure
# ------------------------------------------------------------------------------
[[allow]]
what = "unread_input"
names = ["cfg_wdata"]
reason = "Every writable L1 register is an event counter that a write of any value clears, so the write data is not read."
