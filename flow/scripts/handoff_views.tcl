# =============================================================================
# handoff_views.tcl  Hand-off timing view of a level at one corner
# =============================================================================
# Each corner is written in a session of its own. With several corners
# loaded, the fast view takes the slow corner's clock-to-output delays.
source $::env(FLOW_SCRIPTS)/common.tcl

set ::view_corner $::env(VIEW_CORNER)
set ::clock_tree_built 1
read_stage_db clean
set out $::env(LEVEL_OUT)/handoff
file mkdir $out

# Partitions by their own hand-off views
if {[info exists ::env(PARTITIONS)]} {
  foreach partition $::env(PARTITIONS) {
    read_liberty [file dirname $::env(LEVEL_OUT)]/$partition/handoff/${partition}_$::view_corner.lib
  }
}

# The SDC is read without its driving cells. OpenSTA keeps a driving cell
# over a later set_drive, and the model would count it into every arc, the
# clock's included.
set channel [open $::env(SDC_FILE)]
set sdc [read $channel]
close $channel
if {[regsub -all -line {^set_driving_cell .*$} $sdc "" sdc] == 0} {
  error "handoff_views: no set_driving_cell in $::env(SDC_FILE) to remove"
}
set sdc_file $out/$::env(DESIGN_NAME)_$::view_corner.sdc
set channel [open $sdc_file w]
puts -nonewline $channel $sdc
close $channel

read_sdc $sdc_file
read_spef $::env(LEVEL_OUT)/clean/$::env(DESIGN_NAME).spef
set_propagated_clock [all_clocks]
write_timing_model -library_name $::env(DESIGN_NAME)_$::view_corner \
  $out/$::env(DESIGN_NAME)_$::view_corner.lib
file delete $sdc_file
