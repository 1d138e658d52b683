# =============================================================================
# view_derates.tcl  Slow timing view written without the SDC's derates
# =============================================================================
# Run as make run-LEVEL SCRIPT=scripts/view_derates.tcl on a level's clean
# stage. scripts/compare_views.py against the level's slow view then shows
# whether write_timing_model carries the SDC's 5% OCV into the view.
source $::env(FLOW_SCRIPTS)/common.tcl

set ::view_corner slow
set ::clock_tree_built 1
read_stage_db clean
foreach lib [partition_views lib $::view_corner] {
  read_liberty $lib
}
read_sdc $::env(SDC_FILE)
read_spef $::env(LEVEL_OUT)/clean/$::env(DESIGN_NAME).spef
set_propagated_clock [all_clocks]

set_timing_derate -early 1.0
set_timing_derate -late 1.0
set out $::env(LEVEL_OUT)/view_derates
file mkdir $out
write_timing_model -library_name $::env(DESIGN_NAME)_slow $out/$::env(DESIGN_NAME)_slow.lib
