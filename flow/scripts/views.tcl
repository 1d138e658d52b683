# =============================================================================
# views.tcl  Timing view and abstract of a routed level at one corner
# =============================================================================
# Each corner is written in a session of its own. With several corners
# loaded, the fast view takes the slow corner's clock-to-output delays.
# These views are the ones that the top is built and signed off with and
# the ones that the chip receives.
source $::env(FLOW_SCRIPTS)/common.tcl
source $::env(FLOW_SCRIPTS)/view_constraints.tcl
source $::env(FLOW_SCRIPTS)/view_outputs.tcl

set ::view_corner $::env(VIEW_CORNER)
set ::clock_tree_built 1
read_stage_db clean
foreach lib [partition_views lib $::view_corner] {
  read_liberty $lib
}
set out $::env(LEVEL_OUT)/views
set name $::env(DESIGN_NAME)_$::view_corner

# The SDC is read without its driving cells, since OpenSTA keeps a driving
# cell over a later set_drive and the model would count it into every arc,
# the clock's included. Its derates are read only for the constraint tables
# and clock-to-output tables (view_constraints.tcl, view_outputs.tcl): the
# model is written, and checked, without them.
set channel [open $::env(SDC_FILE)]
set sdc [read $channel]
close $channel
if {[regsub -all -line {^set_driving_cell .*$} $sdc "" sdc] == 0} {
  error "views: no set_driving_cell in $::env(SDC_FILE) to remove"
}
set derates [join [regexp -all -inline -line {^set_timing_derate .*$} $sdc] "\n"]
if {[regsub -all -line {^set_timing_derate .*$} $sdc "" sdc] == 0} {
  error "views: no set_timing_derate in $::env(SDC_FILE)"
}
foreach {file text} [list $out/${name}_nominal.sdc $sdc $out/${name}_derate.sdc $derates] {
  set channel [open $file w]
  puts $channel $text
  close $channel
}

read_sdc $out/${name}_nominal.sdc
read_spef $::env(LEVEL_OUT)/clean/$::env(DESIGN_NAME).spef
set_propagated_clock [all_clocks]
write_timing_model -library_name $name $out/${name}_model.lib
view_constraint_tables $out/${name}_model.lib $out/$name.lib $out/${name}_derate.sdc \
  $out/${name}_constraints.rpt
view_output_tables $out/$name.lib $out/${name}_derate.sdc $out/${name}_constraints.rpt \
  $::env(LEVEL_OUT)/clean/$::env(DESIGN_NAME).spef
file delete $out/${name}_model.lib $out/${name}_nominal.sdc $out/${name}_derate.sdc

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
