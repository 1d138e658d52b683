# =============================================================================
# input_transition.tcl  Slack at the top's inputs by input transition
# =============================================================================
# Sourced by flat_timing.tcl (flat_timing.sh --extra) once its items are
# judged, in a session whose SDC has no set_driving_cell, because OpenSTA
# keeps a driving cell over any later set_drive or set_input_transition.
# The hand-off views hold scalar setup and hold constraints at their inputs,
# so this table gives what an input's transition costs inside the block.
# Each input is timed from the clock edge at its clock port, with no input
# delay, so that the slack is the latest arrival that the block allows and
# the tables of a flat and a view-based session compare directly.
set input_groups {
  dispatch     core_clk {disp*_valid disp*_warp* disp*_op*}
  l2req_ready  core_clk {l2req_ready}
  l2fill       core_clk {l2fill_valid l2fill_id* l2fill_data*}
  apb          apb_clk  {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}
}
set transitions_ps {0 50 100 200}
set driver_cell    BUFx2_ASAP7_75t_R

proc worst_slack {ports delay_type} {
  set paths [find_timing_paths -from $ports -path_delay $delay_type -group_path_count 1]
  if {[llength $paths] == 0} {
    return "-"
  }
  return [format "%.1f" [get_property [lindex $paths 0] slack]]
}

set report [open $out/input_transition_$corner.rpt w]
puts $report "Worst slack (ps) from each input group at the $corner corner, input delay 0"
puts $report [format "%-12s %-6s %18s %s" group check "$driver_cell" \
                [join [lmap transition $transitions_ps {format "%8s" "${transition}ps"}] " "]]

# Each transition at an ideal driver, then the SDC's driving cell
foreach {group clock_name patterns} $input_groups {
  set ports [get_ports $patterns]
  set_input_delay 0 -clock [get_clocks $clock_name] $ports
  set row [dict create]
  foreach transition $transitions_ps {
    set_input_transition $transition $ports
    foreach check {max min} {
      dict set row $check $transition [worst_slack $ports $check]
    }
  }
  set_driving_cell -lib_cell $driver_cell -pin Y $ports
  foreach check {max min} {
    dict set row $check driver [worst_slack $ports $check]
  }
  foreach check {max min} {
    set name [expr {$check eq "max" ? "setup" : "hold"}]
    puts $report [format "%-12s %-6s %18s %s" $group $name [dict get $row $check driver] \
                    [join [lmap transition $transitions_ps {format "%8s" [dict get $row $check $transition]}] " "]]
  }
}
close $report
puts "input_transition: table in $out/input_transition_$corner.rpt"
