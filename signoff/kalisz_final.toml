include = "signoff/kalisz.limits.toml"
design = "designs/kalisz_final.json"

# The top's own netlist is the base's, since only the quadrant changes.
[files]
synth = "build/flow/kalisz/synth/kalisz.v"
odb   = "build/final/flow/kalisz/clean/kalisz.odb"
gds   = "build/final/flow/kalisz/gds/kalisz.gds"

# The final top is the base top's routed database repaired under the final
# quadrant's views.
[frozen]
start = "build/flow/kalisz/clean/kalisz.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "The final revision keeps the base top's outline and pins, and its partitions' places and pins."

[[mode]]
name = "func"
sdc = ["constraints/kalisz_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kalisz_shift.sdc"]

[[macro]]
name = "fakeram7_64x28"
model = ["build/final/src/tb/models/fakeram7_64x28.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["build/final/src/tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["build/final/src/tb/models/fakeregfile_64x64.sv"]

# Hardened partitions, from their own routed runs
[[macro]]
name   = "quadrant"
lef    = "build/final/flow/quadrant/views/quadrant.lef"
gds    = "build/final/flow/quadrant/views/quadrant.gds"
lib    = { slow = "build/final/flow/quadrant/views/quadrant_slow.lib", typical = "build/final/flow/quadrant/views/quadrant_typical.lib", fast = "build/final/flow/quadrant/views/quadrant_fast.lib" }
report = "build/signoff/quadrant_final/report.json"

[[macro]]
name   = "l1_cache"
lef    = "build/flow/l1_cache/views/l1_cache.lef"
gds    = "build/flow/l1_cache/views/l1_cache.gds"
lib    = { slow = "build/flow/l1_cache/views/l1_cache_slow.lib", typical = "build/flow/l1_cache/views/l1_cache_typical.lib", fast = "build/flow/l1_cache/views/l1_cache_fast.lib" }
report = "build/signoff/l1_cache/report.json"

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------
[timing]
max_delay_ns = 10.0

# The scan ports leave the tester half the period of their chain's clock.
[[timing.port]]
name = "scan_*"
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# The functional ports keep their budgets in shift mode, because the paths
# outside the block do not change with the mode.
[[timing.port]]
name = "disp*"
modes = ["shift"]
input_ns = [0.05, 0.50]
output_ns = [0.0, 0.50]

[[timing.port]]
name = "ret_*"
modes = ["shift"]
output_ns = [0.0, 0.56]

[[timing.port]]
name = "l2*"
modes = ["shift"]
input_ns = [0.05, 0.68]
output_ns = [0.0, 0.68]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.05, 4.0]
output_ns = [0.0, 4.0]

# ------------------------------------------------------------------------------
# Clock domain crossings
# ------------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "rst_n asserts asynchronously and is released on clk by a two-flop reset synchronizer (u_reset.u_core_sync). presetn reaches the APB registers through a plain two-flop synchronizer on pclk (u_reset.u_apb_sync), which asserts and releases their reset, and a second one that asserts asynchronously gates only apb_pready and apb_pslverr (u_reset.u_port_sync)."

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "scan_mode bypasses every reset synchronizer, so in shift mode each reset pin drives the resets of its domain directly and is controlled by the tester."

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.bridge_req*", "u_cfg.bridge_ack*", "u_reset.u_core_sync.stage*"]
reason = "The bridge request and acknowledge of the four-phase handshake, and the synchronized core reset that the APB side reads, each pass a two-flop synchronizer (sync_bit)."

[[crossing]]
scheme = "qualified"
from = ["u_apb.bridge_window*", "u_apb.bridge_addr*", "u_apb.bridge_write*", "u_apb.bridge_wdata*", "u_cfg.bridge_rdata*"]
reason = "Window, address, direction and write data are held while the request is high, and read data while the acknowledge is high, so each is read only after its synchronized qualifier."

[[crossing]]
scheme = "static"
from = ["u_quad*.cfg_rdata[16]", "u_quad*.cfg_rdata[17]", "u_quad*.cfg_rdata[18]", "u_quad*.cfg_rdata[19]", "u_quad*.cfg_rdata[20]", "u_quad*.cfg_rdata[21]", "u_quad*.cfg_rdata[22]", "u_quad*.cfg_rdata[23]", "u_quad*.cfg_rdata[24]", "u_quad*.cfg_rdata[25]", "u_quad*.cfg_rdata[26]", "u_quad*.cfg_rdata[27]", "u_quad*.cfg_rdata[28]", "u_quad*.cfg_rdata[29]", "u_quad*.cfg_rdata[30]", "u_quad*.cfg_rdata[31]"]
to = ["u_cfg.bridge_rdata*"]
reason = "A quadrant's configuration words are at most 16 bits wide, so its read data bits 16 to 31 are constant 0 (tie cells in the quadrant's netlist) and have no timing arc in its Liberty view."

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
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "Every APB access is a 32-bit word, so the two low address bits are ignored."
