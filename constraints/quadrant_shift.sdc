# ==============================================================================
# quadrant_shift.sdc  Quadrant constraints, scan shift mode
# ==============================================================================

# ------------------------------------------------------------------------------
# Core clock
# ------------------------------------------------------------------------------
create_clock -name core_clk -period 10000 [get_ports clk]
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
# Shift mode: scan enable high
set_case_analysis 1 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Port drive and load
# ------------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ------------------------------------------------------------------------------
# core_clk ports
# ------------------------------------------------------------------------------
# The partition keeps 20% of the period on each side of its port registers, as
# in function mode, and the minimum delays take no hold credit from the other
# side of the boundary.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]

# Scan chains
set_input_delay  {*}$core_edge -max 8000 [get_ports scan_in*]
set_input_delay  {*}$core_edge -min 0    [get_ports scan_in*]
set_output_delay {*}$core_edge -max 8000 [get_ports scan_out*]
set_output_delay {*}$core_edge -min 0    [get_ports scan_out*]

# Reset, a registered copy from the top timed as data
set_input_delay  {*}$core_edge -max 8000 [get_ports rst_n]
set_input_delay  {*}$core_edge -min 0    [get_ports rst_n]

# Dispatch
set_input_delay  {*}$core_edge -max 8000 [get_ports {disp_valid disp_warp* disp_op*}]
set_input_delay  {*}$core_edge -min 0    [get_ports {disp_valid disp_warp* disp_op*}]
set_output_delay {*}$core_edge -max 8000 [get_ports disp_ready*]
set_output_delay {*}$core_edge -min 0    [get_ports disp_ready*]

# Issue slots and issued operations
set_input_delay  {*}$core_edge -max 8000 [get_ports iss_grant]
set_input_delay  {*}$core_edge -min 0    [get_ports iss_grant]
set_output_delay {*}$core_edge -max 8000 [get_ports {iss_want* iss_valid iss_store iss_warp* iss_reg* iss_line*}]
set_output_delay {*}$core_edge -min 0    [get_ports {iss_want* iss_valid iss_store iss_warp* iss_reg* iss_line*}]

# Completions
set_input_delay  {*}$core_edge -max 8000 [get_ports cpl_*]
set_input_delay  {*}$core_edge -min 0    [get_ports cpl_*]

# Victim tag probes and inserts
set_input_delay  {*}$core_edge -max 8000 [get_ports vta_*]
set_input_delay  {*}$core_edge -min 0    [get_ports vta_*]

# Score messages, decay tick and cutoff
set_input_delay  {*}$core_edge -max 8000 [get_ports {decay_tick cutoff*}]
set_input_delay  {*}$core_edge -min 0    [get_ports {decay_tick cutoff*}]
set_output_delay {*}$core_edge -max 8000 [get_ports score_*]
set_output_delay {*}$core_edge -min 0    [get_ports score_*]

# Register window
set_input_delay  {*}$core_edge -max 8000 [get_ports {cfg_valid cfg_write cfg_addr* cfg_wdata*}]
set_input_delay  {*}$core_edge -min 0    [get_ports {cfg_valid cfg_write cfg_addr* cfg_wdata*}]
set_output_delay {*}$core_edge -max 8000 [get_ports {cfg_rvalid cfg_rdata* cfg_ready}]
set_output_delay {*}$core_edge -min 0    [get_ports {cfg_rvalid cfg_rdata* cfg_ready}]
