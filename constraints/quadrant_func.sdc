# ==============================================================================
# quadrant_func.sdc  Quadrant constraints, function mode
# ==============================================================================

# ------------------------------------------------------------------------------
# Core clock
# ------------------------------------------------------------------------------
create_clock -name core_clk -period 1250 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold  10 [get_clocks core_clk]

# ------------------------------------------------------------------------------
# On-chip variation
# ------------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The fakeram Liberty is a single typical view with no slow or fast corner, so
# its arcs carry a 10% derate instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x28]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_64x28]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------
# Sign-off holds scan_en low in this mode. The flow reads this file without
# SIGNOFF_MODE and leaves scan_en free (see the scan ports below), so that hold
# repair also covers the shift paths into the flops' scan inputs.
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
# Every port is driven by or lands on a register. The path from the port to
# its register, or from the register to the port, gets 20% of the period
# (250 ps), and the top's wiring the remaining 80% (1000 ps).
#
# Dispatch is the exception. It comes straight across the top's edge band
# from a top pin whose outside budget is 500 ps, so it reaches the partition
# well inside 60% of the period (750 ps), and the rest goes to the decode of
# the warp index into the ready bits.
#
# Neither side of a partition boundary takes hold credit from the other. An
# input may change right at the clock edge, because the driving register's
# fastest clock-to-output (28 ps, LVT at FF) is no larger than the 30 ps by
# which a port register may sit from the mean clock arrival. An output must
# hold until the edge, because the receiving register may sit right behind
# its pin.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]

# Reset, a registered copy from the top timed as data
set_input_delay  {*}$core_edge -max 1000 [get_ports rst_n]
set_input_delay  {*}$core_edge -min 0    [get_ports rst_n]

# Dispatch
set_input_delay  {*}$core_edge -max 750  [get_ports {disp_valid disp_warp* disp_op*}]
set_input_delay  {*}$core_edge -min 0    [get_ports {disp_valid disp_warp* disp_op*}]
set_output_delay {*}$core_edge -max 1000 [get_ports disp_ready*]
set_output_delay {*}$core_edge -min 0    [get_ports disp_ready*]

# Issue slots and issued operations
set_input_delay  {*}$core_edge -max 1000 [get_ports iss_grant]
set_input_delay  {*}$core_edge -min 0    [get_ports iss_grant]
set_output_delay {*}$core_edge -max 1000 [get_ports {iss_want* iss_valid iss_store iss_warp* iss_reg* iss_line*}]
set_output_delay {*}$core_edge -min 0    [get_ports {iss_want* iss_valid iss_store iss_warp* iss_reg* iss_line*}]

# Completions
set_input_delay  {*}$core_edge -max 1000 [get_ports cpl_*]
set_input_delay  {*}$core_edge -min 0    [get_ports cpl_*]

# Victim tag probes and inserts
set_input_delay  {*}$core_edge -max 1000 [get_ports vta_*]
set_input_delay  {*}$core_edge -min 0    [get_ports vta_*]

# Score messages, decay tick and cutoff
set_input_delay  {*}$core_edge -max 1000 [get_ports {decay_tick cutoff*}]
set_input_delay  {*}$core_edge -min 0    [get_ports {decay_tick cutoff*}]
set_output_delay {*}$core_edge -max 1000 [get_ports score_*]
set_output_delay {*}$core_edge -min 0    [get_ports score_*]

# Register window
set_input_delay  {*}$core_edge -max 1000 [get_ports {cfg_valid cfg_write cfg_addr* cfg_wdata*}]
set_input_delay  {*}$core_edge -min 0    [get_ports {cfg_valid cfg_write cfg_addr* cfg_wdata*}]
set_output_delay {*}$core_edge -max 1000 [get_ports {cfg_rvalid cfg_rdata* cfg_ready}]
set_output_delay {*}$core_edge -min 0    [get_ports {cfg_rvalid cfg_rdata* cfg_ready}]

# ------------------------------------------------------------------------------
# Scan ports
# ------------------------------------------------------------------------------
# The chains end on registers at the spine edge, so the scan ports keep the
# partition budget even though nothing uses them in this mode.
set_input_delay  {*}$core_edge -max 1000 [get_ports scan_in*]
set_input_delay  {*}$core_edge -min 0    [get_ports scan_in*]
set_output_delay {*}$core_edge -max 1000 [get_ports scan_out*]
set_output_delay {*}$core_edge -min 0    [get_ports scan_out*]

if {![info exists ::env(SIGNOFF_MODE)]} {
  set_input_delay {*}$core_edge -max 1000 [get_ports scan_en]
  set_input_delay {*}$core_edge -min 0    [get_ports scan_en]
  # scan_en changes only between shift and capture, at the 10 ns shift period,
  # so it gets eight core periods for setup and keeps its hold check at the edge.
  set_multicycle_path -setup 8 -from [get_ports scan_en]
  set_multicycle_path -hold  7 -from [get_ports scan_en]
}
