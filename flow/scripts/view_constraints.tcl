# =============================================================================
# view_constraints.tcl  Setup and hold tables of a timing view
# =============================================================================
# Sourced by views.tcl once write_timing_model has written a level's model.
# OpenSTA's model gives each input one scalar setup and hold constraint,
# taken at an ideal edge on the input and on the clock pin, and without the
# SDC's timing derates. Inside the top, the partitions' first cells see the
# slow edges of the top's long wires, and the partitions' paths carry the
# derate, so the scalar constraints were optimistic against flat timing
# (l2req_ready into the L1 at SS: 28 ps from the derate and 26 ps from an
# 80 ps edge). Here every constraint of the model is timed again by STA in
# the same session, on the same netlist and parasitics:
#
# - first at ideal edges and without derates, where each figure must equal
#   the model's own (the check that the figures mean what the model means);
# - then with the SDC's derates, for each clock-pin transition (index_1,
#   related_pin_transition) and each input transition (index_2,
#   constrained_pin_transition) of the table below.
#
# A setup constraint is the input's data delay to the capturing register
# plus the register's setup time less the capture clock's insertion delay,
# all with the derate of their side; a hold constraint is the capture
# clock's late insertion plus the hold time less the early data delay. Each
# is taken with the input's delay at 0 from its clock's edge, so the path's
# arrival is the data delay itself. Every data input gets the table's last
# input transition as its max_transition, the edge up to which the table
# holds.

set view_clock_transitions {0 40 80 160}
set view_data_transitions  {0 40 80 160}
set view_check_tolerance   0.5
set view_template          view_constraint

# Constraints of the model: a list of {pin clock_pin check edge value line},
# check setup or hold, edge rise or fall, line the index of the values line.
proc view_model_constraints {lines} {
  set constraints {}
  set pin ""
  set related ""
  set check ""
  set edge ""
  set index 0
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> name]} {
      set pin $name
    } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> name]} {
      set related $name
    } elseif {[regexp {^\s*timing_type\s*:\s*(\S+)\s*;} $line -> type]} {
      if {$type in {setup_falling hold_falling}} {
        error "view_constraints: $pin has a $type constraint, which the tables do not cover"
      }
      set check [expr {[dict exists {setup_rising 1 hold_rising 1} $type] ? \
                         [string map {_rising {}} $type] : $type}]
    } elseif {[regexp {^\s*(rise|fall)_constraint\((\w+)\)\s*\{} $line -> edge template]} {
      if {$template ne "scalar"} {
        error "view_constraints: $pin has a $template constraint, expected scalar"
      }
      set header $index
    } elseif {$edge ne "" && [regexp {^\s*values\("([-0-9.eE+]+)"\);} $line -> value]} {
      if {$check ni {setup hold}} {
        error "view_constraints: constraint of $pin under timing type $check"
      }
      # The values line must follow its header, which the tables rename.
      if {$index != $header + 1} {
        error "view_constraints: the values of a constraint of $pin do not follow its header"
      }
      lappend constraints [list $pin $related $check $edge $value $index]
      set edge ""
    }
    incr index
  }
  return $constraints
}

# Constraint by STA: the worst path from the input's edge to a register
proc view_sta_constraint {pin check edge} {
  set delay [expr {$check eq "setup" ? "max" : "min"}]
  set paths [find_timing_paths -${edge}_from [get_ports $pin] -path_delay $delay]
  if {[llength $paths] == 0} {
    error "view_constraints: no $check path from the $edge edge of $pin"
  }
  set path [lindex $paths 0]
  # A reset input of the top ends at a max-delay exception (presetn, with
  # its clock latency ignored); the self-check below holds it to the model.
  if {![$path is_check] && ![$path is_path_delay]} {
    error "view_constraints: the worst $check path from $pin ends at no register check"
  }
  set arrival [sta::time_sta_ui [$path data_arrival_time]]
  set margin [sta::time_sta_ui [$path margin]]
  set clock [sta::time_sta_ui [$path target_clk_delay]]
  if {$check eq "setup"} {
    return [expr {$arrival + $margin - $clock}]
  }
  return [expr {$clock + $margin - $arrival}]
}

# Clock of each clock pin, by the ports that the SDC's clocks start from
proc view_clock_of_pin {pin} {
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      if {[get_full_name $source] eq $pin} {
        return $clock
      }
    }
  }
  error "view_constraints: no clock starts at $pin"
}

# Timing of the model's constraints, into the model's file
proc view_constraint_tables {model_file lib_file derate_sdc report_file} {
  global view_clock_transitions view_data_transitions view_check_tolerance view_template
  set channel [open $model_file]
  set lines [split [read $channel] "\n"]
  close $channel
  set constraints [view_model_constraints $lines]
  if {[llength $constraints] == 0} {
    error "view_constraints: no setup or hold constraint in $model_file"
  }
  # Inputs whose paths end at timing exceptions keep the model's scalar
  # constraints (VIEW_SCALAR_PINS, set by level in the flow's makefile):
  # a check of the capture register's margin and clock delay does not give
  # a multicycle or max-delay constraint.
  set scalar_pins [expr {[info exists ::env(VIEW_SCALAR_PINS)] ? $::env(VIEW_SCALAR_PINS) : {}}]
  set kept {}
  set timed {}
  foreach constraint $constraints {
    if {[lindex $constraint 0] in $scalar_pins} {
      lappend kept $constraint
    } else {
      lappend timed $constraint
    }
  }
  foreach pin $scalar_pins {
    if {[lsearch -index 0 $kept $pin] < 0} {
      error "view_constraints: VIEW_SCALAR_PINS names $pin, which has no constraint in $model_file"
    }
  }
  set constraints $timed

  # Inputs at 0 from their clock's edge, and the clock pins
  set data_pins {}
  set clock_pins {}
  foreach constraint $constraints {
    lassign $constraint pin related
    if {$pin ni $data_pins} {
      lappend data_pins $pin
      set_input_delay 0 -clock [view_clock_of_pin $related] [get_ports $pin]
    }
    if {$related ni $clock_pins} {
      lappend clock_pins $related
    }
  }
  set data_ports [get_ports $data_pins]
  set clock_ports [get_ports $clock_pins]

  # At ideal edges without derates, as the model was written
  set_input_transition 0 $data_ports
  set_input_transition 0 $clock_ports
  set report [open $report_file w]
  puts $report "# Constraints of the model against STA at ideal edges without derates (ps)"
  set worst 0.0
  foreach constraint $constraints {
    lassign $constraint pin related check edge value
    set figure [view_sta_constraint $pin $check $edge]
    set difference [expr {$figure - $value}]
    if {abs($difference) > abs($worst)} {
      set worst $difference
    }
    puts $report [format "%-28s %-5s %-4s model %9.2f sta %9.2f" $pin $check $edge $value $figure]
  }
  puts $report [format "# worst difference %.2f ps over %d constraints, tolerance %.1f ps" \
                  $worst [llength $constraints] $view_check_tolerance]
  foreach constraint $kept {
    lassign $constraint pin related check edge value
    puts $report [format "# kept scalar: %-16s %-5s %-4s related %-5s %9.2f" $pin $check $edge $related $value]
  }
  if {abs($worst) > $view_check_tolerance} {
    close $report
    error [format "view_constraints: STA differs from the model by %.2f ps, see %s" $worst $report_file]
  }

  # With the SDC's derates, at each pair of transitions
  source $derate_sdc
  set table [dict create]
  foreach clock_transition $view_clock_transitions {
    set_input_transition $clock_transition $clock_ports
    foreach data_transition $view_data_transitions {
      set_input_transition $data_transition $data_ports
      foreach constraint $constraints {
        lassign $constraint pin related check edge value line
        dict lappend table $line [view_sta_constraint $pin $check $edge]
      }
    }
  }

  # The tables replace the scalar values; the template goes ahead of the
  # model's own, and every data input gets its max_transition.
  set last_transition [lindex $view_data_transitions end]
  set output {}
  set template_written 0
  set rows [llength $view_clock_transitions]
  set columns [llength $view_data_transitions]
  set index 0
  foreach line $lines {
    if {!$template_written && [regexp {^(\s*)lu_table_template\(} $line -> indent]} {
      lappend output "${indent}lu_table_template($view_template) \{"
      lappend output "${indent}  variable_1 : related_pin_transition;"
      lappend output "${indent}  variable_2 : constrained_pin_transition;"
      lappend output "${indent}  index_1(\"[join $view_clock_transitions {, }]\");"
      lappend output "${indent}  index_2(\"[join $view_data_transitions {, }]\");"
      lappend output "${indent}\}"
      set template_written 1
    }
    if {[dict exists $table $index]} {
      regexp {^(\s*)} $line -> indent
      set figures [dict get $table $index]
      lappend output "${indent}index_1(\"[join $view_clock_transitions {, }]\");"
      lappend output "${indent}index_2(\"[join $view_data_transitions {, }]\");"
      set values {}
      for {set row 0} {$row < $rows} {incr row} {
        set slice [lrange $figures [expr {$row * $columns}] [expr {$row * $columns + $columns - 1}]]
        lappend values "\"[join [lmap figure $slice {format %.5f $figure}] {, }]\""
      }
      lappend output "${indent}values([join $values ", \\\n${indent}       "]);"
    } elseif {[regexp {^(\s*)(rise|fall)_constraint\(scalar\)(.*)$} $line -> indent edge rest] &&
              [dict exists $table [expr {$index + 1}]]} {
      lappend output "${indent}${edge}_constraint($view_template)$rest"
    } elseif {[regexp {^(\s*)pin\("([^"]+)"\)\s*\{} $line -> indent pin] && $pin in $data_pins} {
      lappend output $line
      lappend output "$indent  max_transition : $last_transition;"
    } else {
      lappend output $line
    }
    incr index
  }
  if {!$template_written} {
    error "view_constraints: no lu_table_template in $model_file to put the template before"
  }
  set channel [open $lib_file w]
  puts -nonewline $channel [join $output "\n"]
  close $channel

  # The change at the flow's usual edges, for the record
  puts $report "# Tables with the SDC's derates: change from the model at clock 0 ps, input 0 ps and 80 ps"
  set at_ideal [lsearch -exact $view_data_transitions 0]
  set at_80 [lsearch -exact $view_data_transitions 80]
  foreach check {setup hold} {
    set low ""
    set high ""
    foreach constraint $constraints {
      lassign $constraint pin related kind edge value line
      if {$kind ne $check} continue
      set figures [dict get $table $line]
      foreach column [list $at_ideal $at_80] {
        set change [expr {[lindex $figures $column] - $value}]
        if {$low eq "" || $change < $low} { set low $change }
        if {$high eq "" || $change > $high} { set high $change }
      }
    }
    puts $report [format "# %s: %+.1f to %+.1f ps" $check $low $high]
  }
  close $report
  puts "view_constraints: [llength $constraints] constraints as tables in $lib_file"
}
