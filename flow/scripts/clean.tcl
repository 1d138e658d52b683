# =============================================================================
# clean.tcl  Router violations left by the repair cleared
# =============================================================================
# Runs in a session of its own. After an incremental repair the router can
# leave violations between new wires and old ones that it does not move.
# Rerouted inside the repair's session, the same 130 came back on the L1
# (run l18); in a fresh session the router cleared them (829, 62, 43, 0).
source $::env(FLOW_SCRIPTS)/common.tcl

set ::timing_corners {slow fast}
set ::clock_tree_built 1
read_stage_db eco
set block [ord::get_db_block]
set out $::env(LEVEL_OUT)/clean

# Nets named in the violations
set channel [open $::env(LEVEL_OUT)/eco/route_drc.rpt]
set names [lsort -unique [regexp -all -inline {net:\S+} [read $channel]]]
close $channel
set count 0
foreach name $names {
  set net [$block findNet [string range $name 4 end]]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr count
  }
}
puts "clean: $count nets routed again"

# Route
remove_fillers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route -output_drc $out/route_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
write_routed clean
report_stage clean [dict create nets $count drc [router_violations $out/route_drc.rpt] \
  slew_violations [sta::max_slew_violation_count]]
