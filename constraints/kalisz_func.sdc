# ==============================================================================
# kalisz_func.sdc  Top-level constraints, function mode
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
# core_clk must stay the first clock, because the flow takes the synthesis
# target from the first period in this file.
create_clock -name core_clk -period 1250  [get_ports clk]
create_clock -name apb_clk  -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 35 [get_clocks {core_clk apb_clk}]
set_clock_uncertainty -hold  10 [get_clocks {core_clk apb_clk}]

# ------------------------------------------------------------------------------
# On-chip variation
# ------------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The fakeram and fakeregfile Liberty files are single typical views with no
# slow or fast corner, so the macro arcs carry a 10% derate instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x28 */fakeregfile_64x64}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x28 */fakeregfile_64x64}]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------
# Function mode: reset synchronizers in the path
set_case_analysis 0 [get_ports scan_mode]

# Sign-off holds scan_en low in this mode. The flow reads this file without
# SIGNOFF_MODE and leaves scan_en free (see the flow section below), so that
# hold repair also covers the shift paths into the flops' scan inputs.
if {[info exists ::env(SIGNOFF_MODE)]} {
  # Function mode: scan enable low
  set_case_analysis 0 [get_ports scan_en]
}

# ------------------------------------------------------------------------------
# Port drive and load
# ------------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ------------------------------------------------------------------------------
# core_clk ports
# ------------------------------------------------------------------------------
# Budgets are the delays outside the block, counted from the mean clock
# arrival at the registers. An input may change 50 ps after the edge at the
# earliest, and an output must hold until the edge.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]

# Dispatch, north edge
set_input_delay  {*}$core_edge -max 500 [get_ports {disp*_valid disp*_warp* disp*_op*}]
set_input_delay  {*}$core_edge -min 50  [get_ports {disp*_valid disp*_warp* disp*_op*}]
set_output_delay {*}$core_edge -max 500 [get_ports disp*_ready*]
set_output_delay {*}$core_edge -min 0   [get_ports disp*_ready*]

# Line return, south edge
set_output_delay {*}$core_edge -max 560 [get_ports ret_*]
set_output_delay {*}$core_edge -min 0   [get_ports ret_*]

# L2 request, east edge
set_input_delay  {*}$core_edge -max 680 [get_ports l2req_ready]
set_input_delay  {*}$core_edge -min 50  [get_ports l2req_ready]
set_output_delay {*}$core_edge -max 680 [get_ports {l2req_valid l2req_kind l2req_id* l2req_line*}]
set_output_delay {*}$core_edge -min 0   [get_ports {l2req_valid l2req_kind l2req_id* l2req_line*}]

# L2 fill, east edge
set_input_delay  {*}$core_edge -max 680 [get_ports {l2fill_valid l2fill_id* l2fill_data*}]
set_input_delay  {*}$core_edge -min 50  [get_ports {l2fill_valid l2fill_id* l2fill_data*}]
set_output_delay {*}$core_edge -max 680 [get_ports l2fill_ready]
set_output_delay {*}$core_edge -min 0   [get_ports l2fill_ready]

# Scan chains 0 to 23, west edge
# The chains are quiet in this mode but keep half the period on the tester's
# side, so that no path through them is left unconstrained.
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 24} {incr chain} {
  lappend core_scan_in  [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay  {*}$core_edge -max 625 $core_scan_in
set_input_delay  {*}$core_edge -min 0   $core_scan_in
set_output_delay {*}$core_edge -max 625 $core_scan_out
set_output_delay {*}$core_edge -min 0   $core_scan_out

# ------------------------------------------------------------------------------
# apb_clk ports
# ------------------------------------------------------------------------------
set apb_edge [at_mean_arrival apb_clk]

# APB, west edge
set_input_delay  {*}$apb_edge -max 4000 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay  {*}$apb_edge -min 50   [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_output_delay {*}$apb_edge -max 4000 [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$apb_edge -min 0    [get_ports {apb_prdata* apb_pready apb_pslverr}]

# Scan chain 24, west edge
set_input_delay  {*}$apb_edge -max 5000 [get_ports {scan_in[24]}]
set_input_delay  {*}$apb_edge -min 0    [get_ports {scan_in[24]}]
set_output_delay {*}$apb_edge -max 5000 [get_ports {scan_out[24]}]
set_output_delay {*}$apb_edge -min 0    [get_ports {scan_out[24]}]

# ------------------------------------------------------------------------------
# Scan enable in the flow
# ------------------------------------------------------------------------------
if {![info exists ::env(SIGNOFF_MODE)]} {
  set_input_delay {*}$core_edge -max 625 [get_ports scan_en]
  set_input_delay {*}$core_edge -min 0   [get_ports scan_en]
  set_input_delay {*}$apb_edge  -max 625 [get_ports scan_en] -add_delay
  set_input_delay {*}$apb_edge  -min 0   [get_ports scan_en] -add_delay
  # scan_en changes only between shift and capture, at the 10 ns shift period,
  # so it gets eight core periods for setup and keeps its hold check at the edge.
  set_multicycle_path -setup 8 -from [get_ports scan_en]
  set_multicycle_path -hold  7 -from [get_ports scan_en]
  # Each domain's flops take scan_en against their own clock, since the two
  # clocks are asynchronous and the tester changes scan_en between shifts.
  set_false_path -from [get_clocks core_clk] -through [get_ports scan_en] -to [get_clocks apb_clk]
  set_false_path -from [get_clocks apb_clk] -through [get_ports scan_en] -to [get_clocks core_clk]
}

# ------------------------------------------------------------------------------
# Asynchronous resets
# ------------------------------------------------------------------------------
# rst_n asserts asynchronously and is released on clk through the core reset
# synchronizer. presetn reaches the APB registers only through the D pin of a
# plain two-flop synchronizer (u_reset.u_apb_sync), so their reset asserts and
# releases on pclk. Its other load is the clear of u_reset.u_port_sync, whose
# output gates apb_pready and apb_pslverr and nothing else. Each is bounded to
# one period of its own clock. presetn also carries an input delay on the APB
# clock, so that the synchronizer's D pin has a clocked start. Note that
# OpenSTA keeps the clear-to-output arcs of the clearing synchronizers off by
# default, so the core-active gating of the port handshakes, which falls with
# rst_n, and the gating of the two APB outputs, which falls with presetn, are
# not timed through them.

# Core reset reaches its synchronizer within one core period
set_max_delay 1250 -ignore_clock_latency -from [get_ports rst_n]
# Core reset is asynchronous, so it has no hold relation to either clock
set_false_path -hold -from [get_ports rst_n]

# APB reset reaches both of its synchronizers within one APB period
set_input_delay {*}$apb_edge -max 0 [get_ports presetn]
set_max_delay 10000 -ignore_clock_latency -from [get_ports presetn]
# APB reset is asynchronous, so it has no hold relation to either clock
set_false_path -hold -from [get_ports presetn]

# ------------------------------------------------------------------------------
# Register bridge crossings
# ------------------------------------------------------------------------------
# The request and acknowledge cross through two-flop synchronizers, and the
# window, address, direction and write data stay constant while the request is
# high, as does the read data while the acknowledge is high. A held field is
# read two destination edges after its qualifier reaches the first stage, so
# bounding every crossing path to one core period keeps it settled in time.
# Hold has no meaning between the two clocks.

# Request, into the core-side synchronizer
set_max_delay 1250 -ignore_clock_latency -from [get_cells u_apb.bridge_req*] -to [get_pins u_cfg.u_req_sync.first*/D]
# Request is synchronized, so no hold check
set_false_path -hold -from [get_cells u_apb.bridge_req*] -to [get_pins u_cfg.u_req_sync.first*/D]

# Window, address, direction and write data, held while the request is high
set_max_delay 1250 -ignore_clock_latency -from [get_cells {u_apb.bridge_window* u_apb.bridge_addr* u_apb.bridge_write* u_apb.bridge_wdata*}] -to [get_clocks core_clk]
# Held fields are qualified by the synchronized request, so no hold check
set_false_path -hold -from [get_cells {u_apb.bridge_window* u_apb.bridge_addr* u_apb.bridge_write* u_apb.bridge_wdata*}] -to [get_clocks core_clk]

# Acknowledge, into the APB-side synchronizer
set_max_delay 1250 -ignore_clock_latency -from [get_cells u_cfg.bridge_ack*] -to [get_pins u_apb.u_ack_sync.first*/D]
# Acknowledge is synchronized, so no hold check
set_false_path -hold -from [get_cells u_cfg.bridge_ack*] -to [get_pins u_apb.u_ack_sync.first*/D]

# Read data, held while the acknowledge is high
set_max_delay 1250 -ignore_clock_latency -from [get_cells u_cfg.bridge_rdata*] -to [get_clocks apb_clk]
# Read data is qualified by the synchronized acknowledge, so no hold check
set_false_path -hold -from [get_cells u_cfg.bridge_rdata*] -to [get_clocks apb_clk]

# Synchronized core reset, into the APB side so that a transfer during a core
# reset ends with an error
set_max_delay 1250 -ignore_clock_latency -from [get_cells u_reset.u_core_sync.stage*] -to [get_pins u_apb.u_core_sync.first*/D]
# Core reset state is synchronized, so no hold check
set_false_path -hold -from [get_cells u_reset.u_core_sync.stage*] -to [get_pins u_apb.u_core_sync.first*/D]
