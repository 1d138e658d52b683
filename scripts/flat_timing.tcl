# =============================================================================
# flat_timing.tcl  Flat timing and boundary clock skew, one corner
# =============================================================================
set corner     $::env(FLAT_CORNER)
set top        $::env(FLAT_TOP)
set partitions $::env(FLAT_PARTITIONS)
set clock_name $::env(FLAT_CLOCK)
set out        $::env(FLAT_OUT)
set failures   0

proc verdict {item ok figure limit detail} {
  global failures
  puts [format "%-4s %-28s %12s %-12s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $figure $limit $detail]
  if {!$ok} {
    incr failures
  }
}

proc ps {value} {
  return [format "%.1fps" $value]
}

# Output of a script as a string, with the redirection ended on an error too
proc captured {script} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $script} result]
  set text [sta::redirect_string_end]
  if {$status} {
    error "$result [string trim $text]"
  }
  return $text
}

# Run everything under one catch, so that a crash or a missing file ends in
# a failed item and not in a silent exit.
set status [catch {

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------
set top_spef $::env(FLAT_TOP_SPEF)
set block_spefs [dict create]
foreach entry $::env(FLAT_BLOCK_SPEFS) {
  lassign [split $entry =] instance file
  dict set block_spefs $instance $file
}
set propagated [expr {$top_spef ne "" || [dict size $block_spefs] > 0}]
if {$propagated} {
  if {$top_spef eq ""} {
    error "block parasitics given without the top's"
  }
  foreach instance $partitions {
    if {![dict exists $block_spefs $instance]} {
      error "no parasitics for $instance"
    }
  }
}
set inputs [concat $::env(FLAT_LIBERTY) $::env(FLAT_NETLISTS) $::env(FLAT_SDC) \
              $top_spef [dict values $block_spefs]]
foreach file $inputs {
  if {![file readable $file]} {
    error "cannot read $file"
  }
}
if {[llength $::env(FLAT_LIBERTY)] == 0 || [llength $::env(FLAT_NETLISTS)] == 0} {
  error "no Liberty or no netlist given"
}
file mkdir $out

# -----------------------------------------------------------------------------
# Libraries, netlists and parasitics
# -----------------------------------------------------------------------------
foreach lib $::env(FLAT_LIBERTY) {
  read_liberty $lib
}
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design $top
foreach instance $partitions {
  if {[llength [get_cells -quiet $instance]] != 1} {
    error "no partition instance $instance in $top"
  }
}

# The top's parasitics must come first, because the partitions' nets are
# stitched to it at their hierarchical pins.
set spef_log ""
if {$propagated} {
  set spef_log [captured {
    read_spef $top_spef
    dict for {instance file} $block_spefs {
      read_spef -path $instance $file
    }
  }]
}

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------
# The SDC reads the same variables as in a sign-off session. With the tree
# built, its port budgets count from the register nearest the mean arrival.
foreach {name value} [list MODE $::env(FLAT_MODE) CORNER $::env(FLAT_KIT_CORNER) ROLE $corner] {
  set ::env(SIGNOFF_$name) $value
  set ::SIGNOFF_$name $value
}
if {$propagated} {
  set ::clock_tree_built 1
}
set sdc_log [captured {read_sdc $::env(FLAT_SDC)}]
if {$propagated} {
  set_propagated_clock [all_clocks]
}
set clock [get_clocks -quiet $clock_name]
if {[llength $clock] != 1} {
  error "the SDC makes no clock $clock_name"
}
set period [get_property $clock period]
set bound [expr {0.05 * $period}]
set unmatched [regexp -all -line {not found} $sdc_log]
verdict sdc/$corner [expr {$unmatched == 0}] $unmatched 0 \
  "SDC objects not found in the flat netlist"

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------
if {$propagated} {
  set annotation [captured {report_parasitic_annotation -report_unannotated}]
  set stream [open $out/annotation_$corner.rpt w]
  puts $stream $annotation
  close $stream
  set missing 0
  foreach {match count} [regexp -all -inline {Found (\d+) (?:partially )?unannotated drivers} $annotation] {
    incr missing $count
  }
  if {![regexp {Found \d+ unannotated drivers} $annotation]} {
    error "report_parasitic_annotation printed no count"
  }
  # An input port that drives no pin, or a cell output alone on its net, has
  # no wire to annotate; it is named in the item and not counted.
  set unloaded {}
  set unread {}
  if {[regexp {Found \d+ unannotated drivers\.\n(.*?)(?:\nFound|$)} $annotation -> listed]} {
    foreach name [split [string trim $listed] "\n"] {
      set name [string trim $name]
      set port [get_ports -quiet $name]
      set pin [get_pins -quiet $name]
      if {[llength $port] == 1 && [get_property $port direction] eq "input" &&
          [llength [get_pins -quiet -of_objects [get_nets -quiet $name]]] == 0} {
        lappend unloaded $name
      } elseif {[llength $port] == 0 && [llength $pin] == 1 &&
                [get_property $pin direction] eq "output"} {
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $net] == 1 &&
            [llength [get_pins -quiet -of_objects $net]] == 1 &&
            [llength [get_ports -quiet -of_objects $net]] == 0} {
          lappend unread $name
        }
      }
    }
  }
  set missing [expr {$missing - [llength $unloaded] - [llength $unread]}]
  set unknown [regexp -all -line {not found} $spef_log]
  set detail "drivers with missing or partial parasitics, $unknown SPEF names not found, in annotation_$corner.rpt"
  if {[llength $unloaded]} {
    append detail "; inputs that drive nothing, not counted: [join $unloaded {, }]"
  }
  if {[llength $unread]} {
    append detail "; cell outputs that drive nothing, not counted: [join $unread {, }]"
  }
  verdict parasitics/$corner [expr {$missing == 0 && $unknown == 0}] $missing 0 $detail
}

# -----------------------------------------------------------------------------
# Slack
# -----------------------------------------------------------------------------
report_checks -path_delay max -group_path_count 20 -digits 1 > $out/setup_$corner.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $out/hold_$corner.rpt
foreach {check side} {setup max hold min} {
  set wns [sta::worst_slack -$side]
  set tns [sta::total_negative_slack -$side]
  if {$wns > 1e20} {
    verdict $check/$corner 0 none ">=0ps" "no constrained path"
    continue
  }
  verdict $check/$corner [expr {$wns >= 0}] [ps $wns] ">=0ps" \
    [format "TNS %.1f ps, paths in %s_%s.rpt" $tns $check $corner]
}

# -----------------------------------------------------------------------------
# Clock arrival at every register
# -----------------------------------------------------------------------------
# Each register's arrival is the mean of its early and late latency, as for
# the port budgets. Memories are no sinks of the tree and are left out.
sta::worst_slack -max
set edge_time [$clock time rise]
set arrival [dict create]
foreach pin [all_registers -clock $clock -clock_pins] {
  set instance [$pin instance]
  if {[get_property [get_lib_cells -of_objects $instance] is_memory]} {
    continue
  }
  set vertex [lindex [$pin vertices] 0]
  set late [sta::vertex_worst_arrival_path_rf $vertex rise max]
  set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
  if {$late eq "NULL" || $early eq "NULL"} {
    continue
  }
  set time [expr {([$late arrival] + [$early arrival]) / 2 - $edge_time}]
  dict set arrival [get_full_name $instance] [sta::time_sta_ui $time]
}
if {[dict size $arrival] == 0} {
  error "no register of $clock_name has a clock arrival"
}
set values [dict values $arrival]
set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
puts [format "NOTE clocks/%s %s, %d registers, mean arrival %.1f ps, bound %.1f ps" \
  $corner [expr {$propagated ? "propagated" : "ideal"}] [dict size $arrival] $mean $bound]

# Registers among the start or end points of a pin's paths
proc registers_of {pins} {
  global arrival
  set found {}
  foreach pin $pins {
    set name [get_full_name [$pin instance]]
    if {[dict exists $arrival $name]} {
      lappend found $name
    }
  }
  return [lsort -unique $found]
}

# Worst pair of a register inside and one outside, by clock arrival
proc worst_pair {inside outside} {
  global arrival
  set worst {-1.0 {} 0.0 {} 0.0}
  foreach near $inside {
    foreach far $outside {
      set difference [expr {abs([dict get $arrival $near] - [dict get $arrival $far])}]
      if {$difference > [lindex $worst 0]} {
        set worst [list $difference $near [dict get $arrival $near] $far [dict get $arrival $far]]
      }
    }
  }
  return $worst
}

# The partition's clock pin, which reaches only register clock pins
set clock_sinks [dict create]
foreach pin [all_registers -clock_pins] {
  dict set clock_sinks [get_full_name $pin] 1
}
proc reaches_clock_pin {pins} {
  global clock_sinks
  foreach pin $pins {
    if {[dict exists $clock_sinks [get_full_name $pin]]} {
      return 1
    }
  }
  return 0
}

# -----------------------------------------------------------------------------
# Port registers across each partition boundary
# -----------------------------------------------------------------------------
set table [open $out/boundary_$corner.tsv w]
puts $table [join {pin direction inside outside inside_register inside_ps
                   outside_register outside_ps difference_ps} "\t"]
foreach instance $partitions {
  set worst {-1.0 {} 0.0 {} 0.0 {}}
  set port_pins 0
  set registers {}
  foreach pin [get_pins $instance/*] {
    set fanout [get_fanout -from $pin -endpoints_only -flat]
    set fanin [get_fanin -to $pin -startpoints_only -flat]

    if {[reaches_clock_pin $fanout]} {
      continue
    }
    set direction [get_property $pin direction]
    if {$direction eq "input"} {
      set inside [registers_of $fanout]
      set outside [registers_of $fanin]
    } else {
      set inside [registers_of $fanin]
      set outside [registers_of $fanout]
    }
    if {[llength $inside] == 0} {
      puts $table [join [list [get_full_name $pin] $direction 0 [llength $outside] \
        none - - - -] "\t"]
      continue
    }
    incr port_pins
    lappend registers {*}$inside {*}$outside

    # A pin on a top port path has no register outside
    set name [get_full_name $pin]
    if {[llength $outside] == 0} {
      set near [lindex $inside 0]
      puts $table [join [list $name $direction [llength $inside] 0 $near \
        [format %.1f [dict get $arrival $near]] port - -] "\t"]
      continue
    }
    lassign [worst_pair $inside $outside] difference near near_time far far_time
    puts $table [join [list $name $direction [llength $inside] [llength $outside] \
      $near [format %.1f $near_time] $far [format %.1f $far_time] \
      [format %.1f $difference]] "\t"]
    if {$difference > [lindex $worst 0]} {
      set worst [list $difference $near $near_time $far $far_time $name]
    }
  }

  # Distance from the mean, every register on the partition's port paths
  set registers [lsort -unique $registers]
  set furthest {-1.0 {} 0.0}
  foreach register $registers {
    set offset [expr {abs([dict get $arrival $register] - $mean)}]
    if {$offset > [lindex $furthest 0]} {
      set furthest [list $offset $register [dict get $arrival $register]]
    }
  }

  set summary "$port_pins port pins, [llength $registers] registers"
  set limit "<=[ps $bound]"
  if {$port_pins == 0} {
    verdict skew/$corner/$instance 0 none $limit "no port register found"
    verdict arrival/$corner/$instance 0 none $limit "no port register found"
    continue
  }
  if {!$propagated} {
    verdict skew/$corner/$instance 0 ideal $limit \
      "$summary, clocks ideal with no parasitics, insertion delay not measured"
    verdict arrival/$corner/$instance 0 ideal $limit \
      "clocks ideal with no parasitics, insertion delay not measured"
    continue
  }
  lassign $worst difference near near_time far far_time pin_name
  if {$difference < 0} {
    verdict skew/$corner/$instance 0 none $limit "$summary, no register outside the partition"
  } else {
    verdict skew/$corner/$instance [expr {$difference <= $bound}] [ps $difference] $limit \
      [format "%s, worst at %s: %s %.1f ps, %s %.1f ps" $summary $pin_name $near \
         $near_time $far $far_time]
  }
  lassign $furthest offset register time
  verdict arrival/$corner/$instance [expr {$offset <= $bound}] [ps $offset] $limit \
    [format "from the mean of %.1f ps, worst %s at %.1f ps" $mean $register $time]
}
close $table

# -----------------------------------------------------------------------------
# Further measurements
# -----------------------------------------------------------------------------
# A script run last in the same session, once every item is judged
if {[info exists ::env(FLAT_EXTRA)]} {
  foreach extra_script $::env(FLAT_EXTRA) {
    source $extra_script
  }
}

} message]
# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------
if {$status != 0} {
  verdict flat/$corner 0 none - "could not run: $message"
}
if {$failures > 0} {
  puts "flat_timing: $failures items failed at the $corner corner"
  exit 1
}
puts "flat_timing: every item passed at the $corner corner"
exit 0
