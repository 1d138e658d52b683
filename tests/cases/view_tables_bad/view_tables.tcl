# =============================================================================
# view_tables.tcl  Bad cases of the views' own checks
# =============================================================================
# Writes the timing model of tiny.v, with the output's wire of tiny.spef,
# as views.tcl does and builds its tables
# with view_constraints.tcl and view_outputs.tcl. VIEW_BAD_CASE chooses the
# input: "good" leaves the model as written, which both checks must pass;
# "constraints" moves the model's first setup constraint by 5 ps, and
# "outputs" the late arc's first delay row by 5 ps, which the check of that
# script must refuse. Run from the project's folder:
#   VIEW_BAD_CASE=CASE VIEW_BAD_OUT=DIR VIEW_BAD_LIBERTY="LIBS" \
#     sta -no_init -no_splash -exit tests/cases/view_tables_bad/view_tables.tcl
set case_dir [file dirname [info script]]
source flow/scripts/view_constraints.tcl
source flow/scripts/view_outputs.tcl
set case $::env(VIEW_BAD_CASE)
if {$case ni {good constraints outputs}} {
  error "view_tables: unknown case $case"
}
set out $::env(VIEW_BAD_OUT)
file mkdir $out
foreach lib $::env(VIEW_BAD_LIBERTY) {
  read_liberty $lib
}
read_verilog $case_dir/tiny.v
link_design tiny
read_sdc $case_dir/tiny_nominal.sdc
read_spef $case_dir/tiny.spef
set_propagated_clock [all_clocks]
write_timing_model -library_name tiny $out/tiny_model.lib

# Adds 5 ps to every figure of the first values line after the first line
# that matches the pattern
proc move_figures {file pattern} {
  set channel [open $file]
  set lines [split [read $channel] "\n"]
  close $channel
  set start [lsearch -regexp $lines $pattern]
  if {$start < 0} {
    error "view_tables: no line of $file matches $pattern"
  }
  set index [lsearch -start $start -regexp $lines {^\s*values\(}]
  set line [lindex $lines $index]
  regexp {^(\s*values\(")([^"]+)("\);.*)$} $line -> head figures tail
  set moved [join [lmap figure [split $figures ,] {format %.5f [expr {[string trim $figure] + 5}]}] ", "]
  lset lines $index "$head$moved$tail"
  set channel [open $file w]
  puts -nonewline $channel [join $lines "\n"]
  close $channel
  puts "view_tables: moved the figures of line [expr {$index + 1}] of $file by 5 ps"
}

if {$case eq "constraints"} {
  move_figures $out/tiny_model.lib {timing_type : setup_rising}
}
view_constraint_tables $out/tiny_model.lib $out/tiny.lib $case_dir/tiny_derate.sdc $out/tiny.rpt
if {$case eq "outputs"} {
  move_figures $out/tiny.lib {timing_type : rising_edge}
}
view_output_tables $out/tiny.lib $case_dir/tiny_derate.sdc $out/tiny.rpt $case_dir/tiny.spef
puts "view_tables: both checks passed on the $case case"
