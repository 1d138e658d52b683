# =============================================================================
# abstract.tcl  Placed partition views for the top level
# =============================================================================
# The timing model is written with ideal input drivers, because the model
# would otherwise count the SDC driving cell into every arc.
set out $::env(LEVEL_OUT)/place
set_drive 0 [all_inputs]
write_abstract_lef -bloat_occupied_layers $out/$::env(DESIGN_NAME).lef
write_timing_model -library_name $::env(DESIGN_NAME)_place \
  $out/$::env(DESIGN_NAME).lib

# Ideal clock at the partition pin
# Before the tree the model takes the bare clock net, thousands of sinks on
# one wire, as a clock tree path of several ns. The top is timed with ideal
# clocks at placement, like the partition itself, so those arcs are dropped.
set channel [open $out/$::env(DESIGN_NAME).lib]
set model [read $channel]
close $channel
set tree_arc {\n      timing\(\) \{\n        timing_sense : positive_unate;\n        timing_type : (?:min|max)_clock_tree_path;(?:\n        [^\n]*)*\n      \}}
set dropped [regsub -all $tree_arc $model {} model]
set channel [open $out/$::env(DESIGN_NAME).lib w]
puts -nonewline $channel $model
close $channel
puts "abstract: $dropped clock tree arcs dropped"
