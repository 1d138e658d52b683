# =============================================================================
# select_slack.tcl  Setup slack of the quadrant's issue select at SS
# =============================================================================
# The select runs from the eligibility and age registers through the age
# matrix to the arbiter's registers. It is timed on a sign-off database with
# its SS parasitics and the function-mode SDC, as the sign-off times it.
set status [catch {
  foreach name {SELECT_ODB SELECT_SPEF SELECT_SDC SELECT_MIN_PS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      error "$name is not set"
    }
  }
  foreach file [list $::env(SELECT_ODB) $::env(SELECT_SPEF) $::env(SELECT_SDC)] {
    if {![file readable $file]} {
      error "cannot read $file"
    }
  }

  # Libraries and layout
  set nldm $::env(SELECT_LIBS)
  foreach lib [lsort [glob $nldm/asap7sc7p5t_*_SS_nldm_*.lib*]] {
    read_liberty $lib
  }
  read_liberty $nldm/fakeram7_64x28.lib
  read_db $::env(SELECT_ODB)
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(SELECT_SPEF)] 1]
  read_spef $::env(SELECT_SPEF)
  sta::set_path_divider /

  # Constraints as in a sign-off session
  foreach {name value} {CORNER SS ROLE slow MODE func} {
    set ::env(SIGNOFF_$name) $value
    set ::SIGNOFF_$name $value
  }
  set ::clock_tree_built 1
  read_sdc $::env(SELECT_SDC)
  set_propagated_clock [all_clocks]

  # Select paths
  set starts [get_cells -quiet {u_arbiter.eligible* u_arbiter.age*}]
  set ends [get_cells -quiet {u_arbiter.*}]
  if {[llength $starts] == 0 || [llength $ends] == 0} {
    error "no arbiter registers found"
  }
  set paths [find_timing_paths -from $starts -to $ends -path_delay max -group_path_count 1]
  if {[llength $paths] != 1} {
    error "no timed path from the eligibility and age registers"
  }
  set path [lindex $paths 0]
  set slack [expr {[sta::time_ui_sta [get_property $path slack]] * 1e12}]
  set endpoint [get_full_name [get_property $path endpoint]]
  report_checks -from $starts -to $ends -path_delay max -format full_clock_expanded
} message]

if {$status} {
  puts "FAIL select_slack  $message"
  exit 1
}
set verdict [expr {$slack >= $::env(SELECT_MIN_PS) ? "PASS" : "FAIL"}]
puts [format "%s select_slack  %.1f ps (at least %s ps) at %s" $verdict $slack $::env(SELECT_MIN_PS) $endpoint]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
