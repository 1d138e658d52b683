# ==============================================================================
# flat_top.sdc  Constraints of the flat timing bad case
# ==============================================================================

# ------------------------------------------------------------------------------
# Core clock
# ------------------------------------------------------------------------------
create_clock -name core_clk -period 1250 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold  10 [get_clocks core_clk]

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------
set_input_delay  50 -clock core_clk [get_ports in_data]
set_output_delay 0  -clock core_clk [get_ports {out_left out_right}]
