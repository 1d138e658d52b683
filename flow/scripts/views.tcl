# =============================================================================
# views.tcl  Hand-off timing view of a routed partition at one corner
# =============================================================================
# Each corner is written in a session of its own. With several corners
# loaded, the fast view takes the slow corner's clock-to-output delays.
source $::env(FLOW_SCRIPTS)/common.tcl

set ::view_corner $::env(VIEW_CORNER)
set ::clock_tree_built 1
read_stage_db clean
foreach lib [partition_views lib $::view_corner] {
  read_liberty $lib
}
read_sdc $::env(SDC_FILE)
read_spef $::env(LEVEL_OUT)/clean/$::env(DESIGN_NAME).spef
set_propagated_clock [all_clocks]
set out $::env(LEVEL_OUT)/views

# The SDC's driving cell stays in the model's arcs, the clock's included,
# and the top is built and signed off with these views. The chip receives
# the views of handoff_views.tcl, which leave the drivers out.
write_timing_model -library_name $::env(DESIGN_NAME)_$::view_corner \
  $out/$::env(DESIGN_NAME)_$::view_corner.lib

# Abstract, once
# The partition routes no signal on the layers left to the top, so the
# blockage over them goes. Its supply straps there remain as pins, which the
# top's router keeps clear of.
if {$::view_corner eq "slow"} {
  set lef_file $out/$::env(DESIGN_NAME).lef
  write_abstract_lef -bloat_occupied_layers $lef_file
  set channel [open $lef_file]
  set lef [read $channel]
  close $channel
  set open_layers [expr {[info exists ::env(ABSTRACT_OPEN_LAYERS)] ? $::env(ABSTRACT_OPEN_LAYERS) : {}}]
  foreach layer $open_layers {
    set opened [regsub -all "\n    LAYER $layer ;\n(     RECT \[^\n\]*\n)+" $lef "\n" lef]
    if {$opened != 1} {
      error "views: expected one blockage on $layer in the abstract, found $opened"
    }
  }
  set channel [open $lef_file w]
  puts -nonewline $channel $lef
  close $channel
}
