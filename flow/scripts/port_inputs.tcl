# =============================================================================
# port_inputs.tcl  A buffer at each top input that meets a cell directly
# =============================================================================
# Sourced once by kalisz_repair.tcl, after the first repair of the placement
# stage. buffer_ports puts a buffer behind every input that has loads when
# it runs. The scan inputs of the top's own chains have none until
# scan_stitch.tcl links them, after the port buffers, so each such input
# met its chain's first flop directly unless the hold repair later put a
# buffer there (run k30 failed the sign-off's port_buffers item at
# scan_in[23]). Every load of an input that is not a buffer now goes behind
# a PORT_INPUT_BUFFER at the port's pin.
set buffer_cell $::env(PORT_INPUT_BUFFER)
set block [ord::get_db_block]
set core [$block getCoreArea]
set inset [to_dbu 1.0]
set count 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL" ||
      [llength [$bterm getBPins]] == 0} {
    continue
  }
  set sta_net [sta::find_net [$net getName]]
  if {$sta_net eq "NULL" || $sta_net eq ""} {
    error "port_inputs: no timing net for the input [$bterm getName]"
  }
  set loads {}
  foreach pin [get_pins -quiet -of_objects $sta_net] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {![string match BUF* [get_property $cell ref_name]]} {
      lappend loads $pin
    }
  }
  if {[llength $loads] == 0} {
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {min(max([$box xCenter], [$core xMin] + $inset), [$core xMax] - $inset)}]
  set y [expr {min(max([$box yCenter], [$core yMin] + $inset), [$core yMax] - $inset)}]
  insert_buffer -buffer_cell $buffer_cell -load_pins $loads \
    -location [list [to_microns $x] [to_microns $y]] \
    -buffer_name port_input_$count -net_name port_input_net_$count
  incr count
}
puts "port inputs: $count top inputs that met a cell directly buffered at their pins"
