# =============================================================================
# route.tcl  Global route, repair, detailed route and fill
# =============================================================================
source $::env(FLOW_SCRIPTS)/common.tcl

set ::timing_corners {slow fast}
set ::clock_tree_built 1
read_stage_db cts
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_parasitic_model
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)
set out $::env(LEVEL_OUT)/route

# Global route
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  $::env(ROUTING_ADJUSTMENT)
utl::teeStringBegin
global_route -congestion_report_file $out/congestion.rpt -verbose
set route_log [utl::teeStringEnd]
if {![regexp -line {^Total\s.*\s(\d+)\s*$} $route_log -> overflow]} {
  error "no overflow figure in the global route output"
}
estimate_parasitics -global_routing
report_stage route [dict create overflow $overflow] _grt
write_db $out/$::env(DESIGN_NAME)_grt.odb
if {$overflow > 0} {
  error "global route overflow $overflow"
}

# Repair against the routed wires
# The incremental router reported congestion where a fresh route found none,
# so the repaired design is routed again from scratch.
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(SETUP_MARGIN) \
  -max_buffer_percent 40
detailed_placement
global_route -congestion_report_file $out/congestion_repair.rpt
estimate_parasitics -global_routing

# Detailed route
detailed_route -output_drc $out/route_drc.rpt -verbose 1

# Fill
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

write_routed route
report_stage route [dict create overflow $overflow drc [router_violations $out/route_drc.rpt]]
