# =============================================================================
# floorplan.tcl  Outline, macros, pins, taps and power grid
# =============================================================================
source $::env(FLOW_SCRIPTS)/common.tcl

read_libraries
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_NAME)
read_sdc $::env(SDC_FILE)

# Tie cells, one a load, before the scan ties are added
foreach tie [list $::env(TIELO_CELL_AND_PORT) $::env(TIEHI_CELL_AND_PORT)] {
  lassign $tie cell pin
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout $library/$cell/$pin
}

# Scan flops
source $::env(FLOW_SCRIPTS)/scan_swap.tcl

# Outline, macros and pins
# A later revision takes them from the base revision's floorplan.
if {[info exists ::env(FLOORPLAN_BASE)]} {
  source $::env(FLOW_SCRIPTS)/base_plan.tcl
} else {
  source $::env(FLOW_SCRIPTS)/$::env(DESIGN_NAME)_plan.tcl
}

# Taps
tapcell -distance 25 \
  -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO) \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME)

# Power grid
source $::env(FLOW_SCRIPTS)/pdn.tcl

write_db $::env(LEVEL_OUT)/floorplan/$::env(DESIGN_NAME).odb
