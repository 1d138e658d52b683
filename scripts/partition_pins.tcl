# =============================================================================
# partition_pins.tcl  Slack at the partitions' input pins inside the top
# =============================================================================
# Sourced by flat_timing.tcl (flat_timing.sh --extra) in two sessions of the
# top with the same SDC, netlist and top parasitics: one flat through the
# partitions' netlists and parasitics, one on the partitions' views. Each
# partition input that the views constrain gets its worst setup and hold
# slack: at the view's pin in the second session, and at the first cells
# inside the partition in the flat one. The top's wires give both sessions
# the same edge at the pin, so the difference is the view's own error
# there. scripts/compare_inputs.py compares the two tables. It is sourced
# after input_transition.tcl, which leaves every input at 0 ps from its
# clock's edge behind the SDC's BUFx2: a port budget counts from the register
# nearest the mean clock arrival, which is not the same register in the two
# sessions.
set pin_table [open $out/partition_pins_$corner.tsv w]
puts $pin_table [join {pin setup_ps hold_ps} "\t"]
set counted 0
set pin_partitions {u_quad0 u_quad1 u_quad2 u_quad3 u_l1}
foreach instance $pin_partitions {
  set cell [get_cells $instance]
  set flat [get_property $cell is_hierarchical]
  foreach pin [get_pins $instance/*] {
    # The clock pin carries every path of the partition in the flat session
    # and only its boundary arcs on the view, so it is left out.
    if {[get_property $pin direction] ne "input" || [get_property $pin lib_pin_name] eq "clk"} continue
    set name [get_full_name $pin]
    if {$flat} {
      set loads [get_pins -quiet -of_objects [get_nets -quiet $name] -filter "direction == input"]
    } else {
      set loads [list $pin]
    }
    set setup ""
    set hold ""
    foreach load $loads {
      foreach {side variable} {slack_max setup slack_min hold} {
        set slack [get_property $load $side]
        if {$slack eq "" || abs($slack) > 1e6} continue
        if {[set $variable] eq "" || $slack < [set $variable]} {
          set $variable $slack
        }
      }
    }
    if {$setup eq "" && $hold eq ""} continue
    puts $pin_table [join [list $name [expr {$setup eq "" ? "-" : [format %.2f $setup]}] \
                             [expr {$hold eq "" ? "-" : [format %.2f $hold]}]] "\t"]
    incr counted
  }
}
close $pin_table
if {$counted == 0} {
  error "partition_pins: no constrained partition input in $pin_partitions"
}
puts "partition_pins: $counted pins in $out/partition_pins_$corner.tsv"
