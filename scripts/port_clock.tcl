# =============================================================================
# port_clock.tcl  Clock arrival at the registers on the top's port paths
# =============================================================================
# Sourced by flat_timing.tcl (flat_timing.sh --extra) in the flat session of
# make measure-inputs. The registers that the top's data inputs reach and
# those that drive its outputs are the ones that the chip's clock tree must
# balance against. Their arrival, each the mean of its early and late
# latency as for the port budgets, is given by clock: mean, least and most.
set report [open $out/port_clock_$corner.rpt w]
puts $report "Clock arrival (ps) at the registers on the top's port paths at the $corner corner"
puts $report [format "%-10s %-8s %9s %9s %9s %9s" clock side registers mean least most]
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set edge [$clock time rise]
  set clock_inputs {}
  foreach source [get_property $clock sources] {
    lappend clock_inputs [get_full_name $source]
  }
  # Clock pins of the clock's registers, memories left out as in the flat
  # check, by instance
  set clock_pin_of [dict create]
  foreach pin [all_registers -clock $clock -clock_pins] {
    set instance [$pin instance]
    if {[get_property [get_lib_cells -of_objects $instance] is_memory]} continue
    dict set clock_pin_of [get_full_name $instance] $pin
  }
  foreach side {inputs outputs} {
    if {$side eq "inputs"} {
      set ports {}
      foreach port [all_inputs] {
        if {[get_full_name $port] ni $clock_inputs} {
          lappend ports $port
        }
      }
      set pins [get_fanout -from $ports -endpoints_only -flat]
    } else {
      set pins [get_fanin -to [all_outputs] -startpoints_only -flat]
    }
    set times [dict create]
    foreach pin $pins {
      if {[get_property $pin is_port]} continue
      set name [get_full_name [$pin instance]]
      if {![dict exists $clock_pin_of $name] || [dict exists $times $name]} continue
      set vertex [lindex [[dict get $clock_pin_of $name] vertices] 0]
      set late [sta::vertex_worst_arrival_path_rf $vertex rise max]
      set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
      if {$late eq "NULL" || $early eq "NULL"} continue
      dict set times $name [sta::time_sta_ui [expr {([$late arrival] + [$early arrival]) / 2 - $edge}]]
    }
    set values [lsort -real [dict values $times]]
    if {[llength $values] == 0} {
      puts $report [format "%-10s %-8s %9d %9s %9s %9s" $clock_name $side 0 - - -]
      continue
    }
    set sum 0.0
    foreach value $values {
      set sum [expr {$sum + $value}]
    }
    puts $report [format "%-10s %-8s %9d %9.1f %9.1f %9.1f" $clock_name $side [llength $values] \
                    [expr {$sum / [llength $values]}] [lindex $values 0] [lindex $values end]]
  }
}
close $report
puts "port_clock: table in $out/port_clock_$corner.rpt"
