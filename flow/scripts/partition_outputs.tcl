# =============================================================================
# partition_outputs.tcl  A buffer at each partition output with a long top wire
# =============================================================================
# Sourced by kalisz_place.tcl, the top's step after global placement, ahead
# of the electrical repair.
#
# A partition's view gives each output the arrival and transition at its pin
# as tables over the load, timed with the load at the pin itself. Behind a
# long wire of the top, the slew that reaches the far loads does not come out
# as flat timing gives it: the view's transition at the pin and the top's
# wire are degraded one after the other, where flat timing degrades the
# driving cell's edge once over the partition's wire and the top's together.
# Measured on run k27, the quadrants' outputs with 17 to 21 fF of top wire
# were up to 13.4 ps optimistic in setup at FF against flat timing, with the
# same arrival at the pin and 34 ps less slew at the first load. A buffer
# at the pin bounds the wire that the view must drive to a short stub, and
# the top times the rest from a cell of its own.
#
# Each output of a partition whose top net carries more wire capacitance
# than PARTITION_OUTPUT_WIRE (fF, after estimate_parasitics -placement) gets
# a PARTITION_OUTPUT_BUFFER just outside the partition's halo, level with
# its pin, and the buffer drives every load of the net. The legalizer and
# the repair then treat it as any other cell.
set limit $::env(PARTITION_OUTPUT_WIRE)
set buffer_cell $::env(PARTITION_OUTPUT_BUFFER)
set offset [to_dbu [expr {$::env(MACRO_HALO) + 0.5}]]
estimate_parasitics -placement
set scene [sta::cmd_scene]
set block [ord::get_db_block]
set count 0
set checked 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach pin [get_pins [$inst getName]/*] {
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set sta_net [get_nets -quiet -of_objects $pin]
    if {$sta_net eq ""} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    incr checked
    set wire [sta::capacitance_sta_ui [$sta_net wire_capacitance $scene max]]
    if {$wire <= $limit} {
      continue
    }
    # Just outside the partition's edge that holds the pin
    set pin_box [$iterm getBBox]
    set x [$pin_box xCenter]
    set y [$pin_box yCenter]
    set distances [list [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}] \
                        [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}]]
    set side [lsearch $distances [tcl::mathfunc::min {*}$distances]]
    switch $side {
      0 { set x [expr {[$box xMin] - $offset}] }
      1 { set x [expr {[$box xMax] + $offset}] }
      2 { set y [expr {[$box yMin] - $offset}] }
      3 { set y [expr {[$box yMax] + $offset}] }
    }
    insert_buffer -buffer_cell $buffer_cell -net $sta_net \
      -location [list [to_microns $x] [to_microns $y]] \
      -buffer_name partition_out_$count -net_name partition_out_net_$count
    incr count
  }
}
puts "partition outputs: $count of $checked partition outputs buffered at their pins\
      (top wire over $limit fF)"
