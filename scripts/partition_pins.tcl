# =============================================================================
# partition_pins.tcl  Slack at the partitions' pins inside the top
# =============================================================================
# Sourced by flat_timing.tcl (flat_timing.sh --extra) in two sessions of the
# top with the same SDC, netlist and top parasitics: one flat through the
# partitions' netlists and parasitics, one on the partitions' views. Each
# partition input and output gets the worst setup and hold slack of the
# paths through it. The top's wires give both sessions the same edge at the
# pin, so the difference is the view's own error there.
# scripts/compare_inputs.py compares the two tables. It is sourced after
# input_transition.tcl, which leaves its inputs at 0 ps from their clock's
# edge behind the SDC's BUFx2: a port budget counts from the register
# nearest the mean clock arrival, which is not the same register in the two
# sessions.
#
# Every other input, scan and reset included, and every output are also
# put at 0 ps from their clock's edge. An input's delay with a reference pin
# can only be replaced on the same clock (the SDC helper refuses any other
# without a change), so each input takes the first of core_clk and apb_clk
# that is accepted. An output takes apb_clk where the SDC times it on that
# clock (the APB ports and the scan chain on pclk, chain 24).
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in {clk pclk}} continue
  set placed 0
  foreach clock {core_clk apb_clk} {
    if {![catch {set_input_delay 0 -clock [get_clocks $clock] $port}]} {
      set placed 1
      break
    }
  }
  if {!$placed} {
    error "partition_pins: no clock takes an input delay of 0 at $name"
  }
}
foreach port [all_outputs] {
  set name [get_full_name $port]
  set clock [expr {[string match apb_* $name] || $name eq "scan_out\[24\]" ? "apb_clk" : "core_clk"}]
  set_output_delay 0 -clock [get_clocks $clock] $port
}

set pin_table [open $out/partition_pins_$corner.tsv w]
puts $pin_table [join {pin direction setup_ps hold_ps} "\t"]

# Worst slack of the paths through a pin, as a path end reports it: a
# pin's own slack property leaves out the clock reconvergence pessimism
# removal, which a path end includes, and a view's input pin is a path end
# where the flat session's pin is not.
proc through_slack {pin delay} {
  set paths [find_timing_paths -through $pin -path_delay $delay]
  if {[llength $paths] == 0} {
    return ""
  }
  return [sta::time_sta_ui [[lindex $paths 0] slack]]
}

set counted 0
set pin_partitions {u_quad0 u_quad1 u_quad2 u_quad3 u_l1}
foreach instance $pin_partitions {
  foreach pin [get_pins $instance/*] {
    # The clock pin carries every path of the partition in the flat session
    # and only its boundary arcs on the view, so it is left out.
    set direction [get_property $pin direction]
    if {$direction ni {input output} || [get_property $pin lib_pin_name] eq "clk"} continue
    set setup [through_slack $pin max]
    set hold [through_slack $pin min]
    if {$setup eq "" && $hold eq ""} continue
    puts $pin_table [join [list [get_full_name $pin] $direction \
                             [expr {$setup eq "" ? "-" : [format %.2f $setup]}] \
                             [expr {$hold eq "" ? "-" : [format %.2f $hold]}]] "\t"]
    incr counted
  }
}
close $pin_table
if {$counted == 0} {
  error "partition_pins: no timed partition pin in $pin_partitions"
}
puts "partition_pins: $counted pins in $out/partition_pins_$corner.tsv"
