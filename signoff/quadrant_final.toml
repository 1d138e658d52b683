include = "signoff/quadrant.limits.toml"
design = "designs/quadrant_final.json"

[files]
synth = "build/final/flow/quadrant/synth/quadrant.v"
odb   = "build/final/flow/quadrant/clean/quadrant.odb"
gds   = "build/final/flow/quadrant/gds/quadrant.gds"

# The final revision keeps the base quadrant's outline and pins, so that
# the top takes it unchanged.
[frozen]
start = "build/flow/quadrant/floorplan/quadrant.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "The final revision is placed and routed again in the base quadrant's outline, behind the base's pins."

[[mode]]
name = "func"
sdc = ["constraints/quadrant_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/quadrant_shift.sdc"]

[[macro]]
name = "fakeram7_64x28"
model = ["build/final/src/tb/models/fakeram7_64x28.sv"]

# Macros of the rest of the block, which the top's bench simulates
[[macro]]
name = "fakeram_256x128"
model = ["build/final/src/tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["build/final/src/tb/models/fakeregfile_64x64.sv"]

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------
# Every port is driven by or lands on a register that keeps 20% of the period
# inside the partition, and the top's wiring gets the other 80%.
# Dispatch comes straight across the top's edge band from a pin with a 500 ps outside budget, so the partition keeps 40% of the period for it.
[[timing.port]]
name = "disp_*"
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
names = [
  "disp_op[0]", "disp_op[1]", "disp_op[2]", "disp_op[3]", "disp_op[4]", "disp_op[5]",
  "disp_op[6]", "disp_op[51]", "disp_op[52]", "disp_op[53]", "disp_op[54]", "disp_op[55]",
]
reason = "The byte offset (bits 6:0) and bits 55:51 of a decoded operation are for the front end and are ignored, because the whole line returns."

[[allow]]
what = "unread_input"
names = [
  "cfg_wdata[10]", "cfg_wdata[11]", "cfg_wdata[12]", "cfg_wdata[13]", "cfg_wdata[14]", "cfg_wdata[15]",
  "cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]",
  "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]",
  "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]",
]
reason = "The quadrant's writable registers are 10 bits wide, and writes to the bits above are ignored."

[[allow]]
what = "constant_output"
names = [
  "cfg_rdata[16]", "cfg_rdata[17]", "cfg_rdata[18]", "cfg_rdata[19]", "cfg_rdata[20]", "cfg_rdata[21]",
  "cfg_rdata[22]", "cfg_rdata[23]", "cfg_rdata[24]", "cfg_rdata[25]", "cfg_rdata[26]", "cfg_rdata[27]",
  "cfg_rdata[28]", "cfg_rdata[29]", "cfg_rdata[30]", "cfg_rdata[31]",
]
reason = "The widest quadrant register, the throttled mask, has 16 bits, so the upper half of read data is always zero."
