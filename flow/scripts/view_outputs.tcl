# =============================================================================
# view_outputs.tcl  Clock-to-output tables of a timing view
# =============================================================================
# Sourced by views.tcl after view_constraints.tcl has written the setup and
# hold tables. OpenSTA's model gives each output one clock-to-output arc: the
# late arrival at the port as a table over the net's total load (index_1),
# taken at an ideal edge on the clock pin and without derates; the
# partition's own wire to the port becomes the pin's capacitance, and the
# transition is the driving cell's. Inside the top, the partitions' clock
# pins see an edge that is not ideal (up to about 120 ps at SS in release
# 1.0.1's top), and the early arrival, which hold at the top's registers
# needs, is not in the model: the top read the late arc for both. Measured against flat timing
# (make measure-inputs), the arcs were up to 41.6 ps optimistic in setup and
# 17.8 ps in hold.
#
# Here each arc is timed again by STA in the same session, on the same
# netlist and parasitics, with no load on the port beyond the partition's own
# wire, whose capacitance is the pin's (C below):
#
# - first at an ideal clock edge and without derates, where the late
#   arrival at the port must equal the model's figure at C, and the port's
#   transition must not be faster than the model's (the model gives the
#   driving cell's transition, STA the port's, after the partition's wire,
#   up to 51 ps slower at SS on the L1's longest output wires);
# - then at each load of the model's table, written as a capacitance at the
#   port's node into a copy of the SPEF (view_output_set_loads): once more
#   at the ideal edge, against the model, for the record, and with the
#   SDC's derates, late and early, for each clock-pin transition (index_1
#   of the new tables, input_net_transition of the related pin).
#
# The model takes the load on the driving cell, ahead of the partition's
# wire; STA takes it at the port, behind the wire's resistance, which the
# top's load sees (up to 3 kOhm on the L1's longest outputs, where the model
# was 330 ps short at its largest load). The new tables are STA's figures
# at each arc's own loads, the model's with the last one at or below C moved
# onto C, and a load of the table below C, which no top can give, takes the
# figure at C moved by the model's difference between the two loads.
#
# Each arc becomes two timing groups on the same clock pin, the late one and
# the early one. OpenSTA keeps only the first of two groups that share their
# pins and type, so the two carry complementary conditions on the clock pin
# itself (when "clk" and when "!clk"), which no case analysis can make
# constant: a timing analyser then keeps both as state-dependent arcs and
# takes the larger arrival for setup and the smaller for hold. A reader
# derates a partition's arcs as cell delays with its own -late and -early
# factors, so the arrivals, which carry the SDC's derates
# of every cell and wire inside the partition (the SRAMs' larger ones
# included), are divided by the SDC's global -late and -early cell derates:
# at the top, whose SDC has the same global derates, the arc then equals the
# partition's derated arrival.

set view_output_template   view_output

# Clock-to-output arcs of the model: a list of
# {pin clock_pin start end tables capacitance}, start and end the line
# indices of the timing group, tables a dict {kind {index values}} with kind
# one of cell_rise rise_transition cell_fall fall_transition, capacitance
# the pin's.
proc view_model_output_arcs {lines} {
  set arcs {}
  set pin ""
  set direction ""
  set count [llength $lines]
  for {set index 0} {$index < $count} {incr index} {
    set line [lindex $lines $index]
    if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> name]} {
      set pin $name
      set direction ""
      set capacitance ""
      continue
    }
    if {[regexp {^\s*direction\s*:\s*(\w+)\s*;} $line -> value]} {
      set direction $value
      continue
    }
    if {[regexp {^\s*capacitance\s*:\s*([-0-9.eE+]+)\s*;} $line -> value]} {
      set capacitance $value
      continue
    }
    if {$direction ne "output" || ![regexp {^\s*timing\(\)\s*\{} $line]} continue
    set start $index
    set depth 0
    set related ""
    set type ""
    set tables [dict create]
    set kind ""
    for {set end $index} {$end < $count} {incr end} {
      set text [lindex $lines $end]
      if {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $text -> name]} {
        set related $name
      } elseif {[regexp {^\s*timing_type\s*:\s*(\S+)\s*;} $text -> value]} {
        set type $value
      } elseif {[regexp {^\s*(cell_rise|rise_transition|cell_fall|fall_transition)\((\w+)\)\s*\{} \
                   $text -> kind template]} {
        dict set tables $kind [list {} {}]
      } elseif {$kind ne "" && [regexp {^\s*index_1\("([^"]+)"\);} $text -> figures]} {
        dict set tables $kind [list [lmap figure [split $figures ,] {string trim $figure}] {}]
      } elseif {$kind ne "" && [regexp {^\s*values\("([^"]+)"\);} $text -> figures]} {
        lassign [dict get $tables $kind] loads
        dict set tables $kind [list $loads [lmap figure [split $figures ,] {string trim $figure}]]
        set kind ""
      }
      incr depth [expr {[regexp -all {\{} $text] - [regexp -all {\}} $text]}]
      if {$depth == 0} break
    }
    if {$type ne "rising_edge"} {
      error "view_outputs: $pin has a $type arc, which the tables do not cover"
    }
    foreach kind {cell_rise rise_transition cell_fall fall_transition} {
      if {![dict exists $tables $kind]} {
        error "view_outputs: the arc of $pin has no $kind table"
      }
      lassign [dict get $tables $kind] loads values
      if {[llength $loads] == 0 || [llength $loads] != [llength $values]} {
        error "view_outputs: the $kind table of $pin is not a table over load"
      }
    }
    if {$capacitance eq ""} {
      error "view_outputs: the output $pin has no capacitance ahead of its arc"
    }
    lappend arcs [list $pin $related $start $end $tables $capacitance]
    set index $end
  }
  return $arcs
}

# Late or early arrival at an output from its clock's edge, and the port's
# transition, for an output edge
proc view_output_figures {pin clock edge delay} {
  set paths [find_timing_paths -from $clock -${edge}_to [get_ports $pin] \
               -path_delay $delay -unconstrained]
  if {[llength $paths] == 0} {
    error "view_outputs: no $delay path from [get_name $clock] to the $edge edge of $pin"
  }
  set arrival [sta::time_sta_ui [[lindex $paths 0] data_arrival_time]]
  set slew [get_property [get_ports $pin] slew_${delay}_${edge}]
  return [list $arrival $slew]
}

# The global -late and -early cell derates of the SDC's derate lines
proc view_cell_derates {derate_sdc} {
  set channel [open $derate_sdc]
  set text [read $channel]
  close $channel
  set factors {}
  foreach side {late early} {
    set found [regexp -all -inline -line "^set_timing_derate\\s+-$side\\s+(\\S+)\\s+-cell_delay\\s*$" $text]
    if {[llength $found] != 2} {
      error "view_outputs: expected one global -$side -cell_delay derate in $derate_sdc"
    }
    dict set factors $side [lindex $found 1]
  }
  return $factors
}

# Linear interpolation in a table over load, as a timing analyser reads it,
# and beyond its ends along the end segments
proc view_interpolate {loads values load} {
  set last [expr {[llength $loads] - 2}]
  for {set segment 0} {$segment < $last} {incr segment} {
    if {$load <= [lindex $loads [expr {$segment + 1}]]} break
  }
  lassign [lrange $loads $segment [expr {$segment + 1}]] x0 x1
  lassign [lrange $values $segment [expr {$segment + 1}]] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / double($x1 - $x0)}]
}

# The number of loads in the arcs' tables, which must be the same for all
proc view_output_load_steps {arcs} {
  set steps ""
  foreach arc $arcs {
    lassign $arc pin related start end tables
    foreach kind [dict keys $tables] {
      set count [llength [lindex [dict get $tables $kind] 0]]
      if {$steps eq ""} {
        set steps $count
      } elseif {$count != $steps} {
        error "view_outputs: the load tables differ in length ($pin $kind: $count, not $steps)"
      }
    }
  }
  return $steps
}

# OpenSTA does not add a port's set_load to its net's parasitics: up to the
# wire's capacitance the arrival stays as it is, and above it the load
# stands in for the network, its resistance lost. Each load of the tables
# is therefore written into a copy of the partition's SPEF, as a capacitance
# to ground at the port's node, at the far end of the partition's own wire,
# where the top's net joins it.
#
# The lines of the SPEF, and for each output port the line of its node's
# ground capacitance and the line of its net's *D_NET, whose total grows by
# the same figure.
proc view_output_spef {spef_file ports} {
  set channel [open $spef_file]
  set lines [split [read $channel] "\n"]
  close $channel
  set unit ""
  set wanted [dict create]
  foreach port $ports {
    dict set wanted [string map {\\ {}} $port] $port
  }
  set found [dict create]
  set net_line -1
  set number 0
  foreach line $lines {
    if {[string match {\*D_NET *} $line]} {
      set net_line $number
    } elseif {[string match {\*C_UNIT *} $line]} {
      set unit $line
    } elseif {[regexp {^\d+ (\S+) [-0-9.eE+]+$} $line -> node]} {
      set node [string map {\\ {}} $node]
      if {[dict exists $wanted $node]} {
        set port [dict get $wanted $node]
        if {[dict exists $found $port]} {
          error "view_outputs: two ground capacitances at the node of $port in $spef_file"
        }
        dict set found $port [list $number $net_line]
      }
    }
    incr number
  }
  if {$unit ne "*C_UNIT 1 PF"} {
    error "view_outputs: $spef_file gives capacitance as '$unit', not '*C_UNIT 1 PF'"
  }
  foreach port $ports {
    if {![dict exists $found $port]} {
      error "view_outputs: no ground capacitance at the node of $port in $spef_file"
    }
  }
  return [list $lines $found]
}

# Each port's load for one step of its tables, read with the SPEF: the
# table's load less the pin's own capacitance, which the parasitics already
# hold, and no load where the table's lies below it. Every kind of an arc
# shares one load index.
proc view_output_set_loads {arcs own_loads step spef work_file} {
  lassign $spef lines found
  foreach arc $arcs {
    lassign $arc pin related start end tables capacitance
    set index [lindex [dict get $tables cell_rise] 0]
    foreach kind [dict keys $tables] {
      if {[lindex [dict get $tables $kind] 0] ne $index} {
        error "view_outputs: the tables of $pin have different load indices"
      }
    }
    set load [expr {[lindex [dict get $own_loads $pin] $step] - $capacitance}]
    if {$load <= 0} continue
    # fF to pF
    set load [expr {$load * 1e-3}]
    lassign [dict get $found $pin] cap_line net_line
    lassign [lindex $lines $cap_line] number node value
    lset lines $cap_line "$number $node [format %.6g [expr {$value + $load}]]"
    lassign [lindex $lines $net_line] keyword net total
    lset lines $net_line "$keyword $net [format %.6g [expr {$total + $load}]]"
  }
  set channel [open $work_file w]
  puts -nonewline $channel [join $lines "\n"]
  close $channel
  read_spef $work_file
}

proc view_output_tables {lib_file derate_sdc report_file spef_file} {
  global view_clock_transitions view_check_tolerance view_output_template
  set channel [open $lib_file]
  set lines [split [read $channel] "\n"]
  close $channel
  set arcs [view_model_output_arcs $lines]
  if {[llength $arcs] == 0} {
    error "view_outputs: no clock-to-output arc in $lib_file"
  }
  # One template for each load index of the model's tables
  set templates [dict create]
  set ports {}
  set clock_ports {}
  foreach arc $arcs {
    lassign $arc pin related start end tables
    foreach kind [dict keys $tables] {
      set index [lindex [dict get $tables $kind] 0]
      if {![dict exists $templates $index]} {
        dict set templates $index "${view_output_template}_[expr {[dict size $templates] + 1}]"
      }
    }
    lappend ports $pin
    if {$related ni $clock_ports} {
      lappend clock_ports $related
    }
  }
  set clocks [dict create]
  foreach related $clock_ports {
    dict set clocks $related [view_clock_of_pin $related]
  }
  set derates [view_cell_derates $derate_sdc]
  set kinds {cell_rise rise_transition cell_fall fall_transition}
  set_load 0 [get_ports $ports]

  # The model's figure of each arc and kind at the pin's capacitance C
  set at_load [dict create]
  foreach arc $arcs {
    lassign $arc pin related start end tables capacitance
    foreach kind $kinds {
      lassign [dict get $tables $kind] index values
      dict set at_load [list $pin $kind] \
        [view_interpolate $index $values $capacitance]
    }
  }

  # Each arc's own loads: the model's, with the last one at or below the
  # pin's capacitance C (the first, if all lie above) moved to C. Below C a
  # table can only follow the model, above it STA, and the two slopes differ
  # most where the partition's wire is resistive: a table whose grid
  # straddled C made the top's figure at a load just above C up to about
  # 5 ps later than STA's (the L1's cpl_load_warp[5], run k29). Each table
  # then gives its own index_2.
  set own_loads [dict create]
  foreach arc $arcs {
    lassign $arc pin related start end tables capacitance
    set index [lindex [dict get $tables cell_rise] 0]
    set at 0
    for {set step 0} {$step < [llength $index]} {incr step} {
      if {[lindex $index $step] <= $capacitance} {
        set at $step
      }
    }
    set load [format %.5f $capacitance]
    if {$at + 1 < [llength $index] && $load >= [lindex $index [expr {$at + 1}]]} {
      error "view_outputs: the capacitance of $pin ($load fF) meets the next load of its table"
    }
    dict set own_loads $pin [lreplace $index $at $at $load]
  }

  # At an ideal clock edge without derates, as the model was written: every
  # derate of the SDC, which view_constraints.tcl has read, is set to 1
  set channel [open $derate_sdc]
  set derate_lines [split [read $channel] "\n"]
  close $channel
  foreach line $derate_lines {
    if {[regsub {^(set_timing_derate\s+-(early|late))\s+\S+} $line {\1 1.0} unity]} {
      eval $unity
    }
  }
  set_input_transition 0 [get_ports $clock_ports]
  set report [open $report_file a]
  puts $report "# Clock-to-output arcs: STA at the port less the model at the pin's capacitance,\
                ideal clock edge, no derates (ps)"
  # The delay must equal the model's. The transition at the port comes
  # after the partition's wire, which only slows the driving cell's edge:
  # it must not lie below the model's, and the largest excess is reported.
  set worst [dict create delay {0 {}} transition {0 {}} excess {0 {}}]
  foreach arc $arcs {
    lassign $arc pin related
    foreach edge {rise fall} {
      lassign [view_output_figures $pin [dict get $clocks $related] $edge max] arrival slew
      foreach kind [list cell_$edge ${edge}_transition] figure [list $arrival $slew] \
              group {delay transition} {
        set difference [expr {$figure - [dict get $at_load [list $pin $kind]]}]
        if {$group eq "transition" && $difference > 0} {
          if {$difference > [lindex [dict get $worst excess] 0]} {
            dict set worst excess [list $difference "$pin $kind"]
          }
          continue
        }
        if {abs($difference) > abs([lindex [dict get $worst $group] 0])} {
          dict set worst $group [list $difference "$pin $kind"]
        }
      }
    }
  }
  set failed 0
  foreach group {delay transition} text {{delay: worst difference} {transition: worst shortfall}} {
    lassign [dict get $worst $group] difference where
    puts $report [format "# %s %.2f ps over %d arcs (%s), tolerance %.1f ps" \
                    $text $difference [llength $arcs] $where $view_check_tolerance]
    if {abs($difference) > $view_check_tolerance} {
      set failed 1
    }
  }
  lassign [dict get $worst excess] difference where
  puts $report [format "# transition: the port's edge up to %.2f ps slower than the model's (%s), taken into the tables" \
                  $difference $where]
  if {$failed} {
    close $report
    error "view_outputs: STA at the ports departs from the model beyond the tolerance, see $report_file"
  }

  # For each load of the model's tables, with the load in the parasitics:
  # first, still at the ideal edge without derates, the model's load
  # dependence against STA, for the record; then, with the SDC's derates,
  # late and early, at each clock transition, STA's figures, which the new
  # tables take. Loads of the table below the pin's own capacitance C, which
  # no net at the top can give, take the figure at C moved by the model's
  # difference between the two loads.
  set steps [view_output_load_steps $arcs]
  set spef [view_output_spef $spef_file $ports]
  set work_file [file rootname $report_file]_load.spef
  set worst_load {0 {}}
  set figures [dict create]
  for {set step 0} {$step < $steps} {incr step} {
    view_output_set_loads $arcs $own_loads $step $spef $work_file
    foreach line $derate_lines {
      if {[regsub {^(set_timing_derate\s+-(early|late))\s+\S+} $line {\1 1.0} unity]} {
        eval $unity
      }
    }
    set_input_transition 0 [get_ports $clock_ports]
    foreach arc $arcs {
      lassign $arc pin related start end tables capacitance
      foreach edge {rise fall} {
        lassign [dict get $tables cell_$edge] index values
        set load [lindex [dict get $own_loads $pin] $step]
        if {$load <= $capacitance} continue
        lassign [view_output_figures $pin [dict get $clocks $related] $edge max] arrival
        set difference [expr {$arrival - [lindex $values $step]}]
        if {abs($difference) > abs([lindex $worst_load 0])} {
          set worst_load [list $difference "$pin cell_$edge at $load fF"]
        }
      }
    }
    source $derate_sdc
    foreach clock_transition $view_clock_transitions {
      set_input_transition $clock_transition [get_ports $clock_ports]
      foreach arc $arcs {
        lassign $arc pin related start end tables capacitance
        foreach delay {max min} side {late early} {
          foreach edge {rise fall} {
            lassign [view_output_figures $pin [dict get $clocks $related] $edge $delay] arrival slew
            set delay_figure [expr {$arrival / [dict get $derates $side]}]
            foreach kind [list cell_$edge ${edge}_transition] figure [list $delay_figure $slew] {
              lassign [dict get $tables $kind] index values
              set load [lindex [dict get $own_loads $pin] $step]
              if {$load < $capacitance} {
                set figure [expr {$figure + [lindex $values $step] \
                                    - [dict get $at_load [list $pin $kind]]}]
              }
              dict lappend figures [list $pin $delay $kind $clock_transition] $figure
            }
          }
        }
      }
    }
  }
  lassign $worst_load difference where
  puts $report [format "# load dependence: STA less the model up to %.2f ps (%s), taken into the tables" \
                  $difference $where]
  file delete $work_file

  # Two timing groups in place of each of the model's, and the template
  # ahead of the others
  set output {}
  set template_written 0
  set next 0
  foreach arc $arcs {
    lassign $arc pin related start end tables
    foreach line [lrange $lines $next [expr {$start - 1}]] {
      if {!$template_written && [regexp {^(\s*)lu_table_template\(} $line -> indent]} {
        dict for {index name} $templates {
          lappend output "${indent}lu_table_template($name) \{"
          lappend output "${indent}  variable_1 : input_net_transition;"
          lappend output "${indent}  variable_2 : total_output_net_capacitance;"
          lappend output "${indent}  index_1(\"[join $view_clock_transitions {, }]\");"
          lappend output "${indent}  index_2(\"[join $index {, }]\");"
          lappend output "${indent}\}"
        }
        set template_written 1
      }
      lappend output $line
    }
    regexp {^(\s*)} [lindex $lines $start] -> indent
    foreach delay {max min} condition [list $related "!$related"] {
      lappend output "${indent}timing() \{"
      lappend output "${indent}  related_pin : \"$related\";"
      lappend output "${indent}  timing_type : rising_edge;"
      lappend output "${indent}  when : \"$condition\";"
      foreach kind $kinds {
        lassign [dict get $tables $kind] index
        set values {}
        foreach clock_transition $view_clock_transitions {
          set row [dict get $figures [list $pin $delay $kind $clock_transition]]
          lappend values "\"[join [lmap figure $row {format %.5f $figure}] {, }]\""
        }
        lappend output "${indent}  $kind\([dict get $templates $index]\) \{"
        lappend output "${indent}    index_1(\"[join $view_clock_transitions {, }]\");"
        lappend output "${indent}    index_2(\"[join [dict get $own_loads $pin] {, }]\");"
        lappend output "${indent}    values([join $values ", \\\n${indent}           "]);"
        lappend output "${indent}  \}"
      }
      lappend output "${indent}\}"
    }
    set next [expr {$end + 1}]
  }
  lappend output {*}[lrange $lines $next end]
  if {!$template_written} {
    error "view_outputs: no lu_table_template in $lib_file to put the template before"
  }
  set channel [open $lib_file w]
  puts -nonewline $channel [join $output "\n"]
  close $channel

  # For the record: the late arc's distance from the model at each clock
  # transition, and the early arc's distance below the late
  puts $report "# Clock-to-output tables with the SDC's derates, against the model at the pin's capacitance (ps)"
  foreach transition $view_clock_transitions {
    set low ""
    set high ""
    set gap ""
    foreach arc $arcs {
      lassign $arc pin related start end tables capacitance
      foreach edge {rise fall} {
        set model [dict get $at_load [list $pin cell_$edge]]
        set index [dict get $own_loads $pin]
        set late [view_interpolate $index \
                    [dict get $figures [list $pin max cell_$edge $transition]] $capacitance]
        set early [view_interpolate $index \
                     [dict get $figures [list $pin min cell_$edge $transition]] $capacitance]
        set late [expr {$late - $model}]
        set early [expr {$early - $model}]
        if {$low eq "" || $late < $low} { set low $late }
        if {$high eq "" || $late > $high} { set high $late }
        if {$gap eq "" || $late - $early > $gap} { set gap [expr {$late - $early}] }
      }
    }
    puts $report [format "# clock %3s ps: late arc %+.1f to %+.1f ps, early arc up to %.1f ps below the late" \
                    $transition $low $high $gap]
  }
  close $report
  puts "view_outputs: [llength $arcs] clock-to-output arcs as late and early tables in $lib_file"
}
