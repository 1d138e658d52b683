# =============================================================================
# eco.tcl  Repair against extracted wires, then route again
# =============================================================================
source $::env(FLOW_SCRIPTS)/common.tcl

set ::timing_corners {slow fast}
set ::clock_tree_built 1
read_stage_db route
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_parasitic_model
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)
foreach corner $::timing_corners {
  read_spef -corner $corner $::env(LEVEL_OUT)/route/$::env(DESIGN_NAME).spef
}
set out $::env(LEVEL_OUT)/eco
set block [ord::get_db_block]

proc cell_list {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    lappend cells "[$inst getName] [[$inst getMaster] getName]"
  }
  return [lsort $cells]
}

# Repairs
# The routed wires can be longer than the global route promised, which
# leaves slew and hold misses that only the extracted parasitics show.
set before [cell_list]
repair_design
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(SETUP_MARGIN) \
  -max_buffer_percent 40
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
set changed [expr {[cell_list] ne $before}]

# Routing again
# The repaired cells are legalized, and every signal and clock wire is routed
# afresh, since a partial reroute of a routed block stopped on pins without
# access.
if {$changed} {
  remove_fillers
  detailed_placement
  check_placement -verbose
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    $::env(ROUTING_ADJUSTMENT)
  global_route -congestion_report_file $out/congestion.rpt
  detailed_route -output_drc $out/route_drc.rpt -verbose 1
  filler_placement $::env(FILL_CELLS)
  check_placement -verbose
  global_connect
}
puts "eco: cells changed: $changed"

write_routed eco
set violations 0
if {$changed} {
  set violations [router_violations $out/route_drc.rpt]
}
report_stage eco [dict create changed $changed drc $violations]
