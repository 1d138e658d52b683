# ==============================================================================
# tiny_nominal.sdc  Constraints of the view tables' bad cases, without derates
# ==============================================================================
create_clock -name core_clk -period 1250 [get_ports clk]
set_input_delay  0 -clock core_clk [get_ports d]
set_output_delay 0 -clock core_clk [get_ports q]
