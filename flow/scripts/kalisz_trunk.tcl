# =============================================================================
# kalisz_trunk.tcl  Core clock trunk down the centre channel
# =============================================================================
# The trunk runs from the clk pin down the channel between u_quad1 and
# u_quad2 to the middle of the spine, where the tree builder takes over for
# the partitions' clock pins and the spine registers.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster $::env(CTS_ROOT_BUFFER)]
set west [[$block findInst u_quad1] getBBox]
set east [[$block findInst u_quad2] getBBox]
set l1_box [[$block findInst u_l1] getBBox]
set trunk_x [expr {([$west xMax] + [$east xMin]) / 2}]
set spine_y [expr {([$l1_box yMax] + [$west yMin]) / 2}]
set clock_pin [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]

# Trunk buffers
# One under the pin, one halfway down the channel and one in the spine.
# Buffers and nets take different names: a Verilog netlist cannot hold a
# wire and an instance of the same name.
set points [list \
  [expr {[$west yMax] - [to_dbu 2.0]}] \
  [expr {([$west yMax] + [$west yMin]) / 2}] \
  $spine_y]
set clock_net [[$block findBTerm clk] getNet]
set sinks {}
foreach iterm [$clock_net getITerms] {
  lappend sinks $iterm
}
set feed $clock_net
set index 0
foreach y $points {
  set buffer [odb::dbInst_create $block $buffer_master clk_trunk_buf_$index]
  set net [odb::dbNet_create $block clk_trunk_net_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {$trunk_x - [$buffer_master getWidth] / 2}] $y
  $buffer setPlacementStatus PLACED
  set feed $net
  incr index
}
foreach iterm $sinks {
  $iterm disconnect
  $iterm connect $feed
}
puts "trunk: [llength $sinks] clock sinks moved to [$feed getName]"

set clock_trunk_end $feed
lappend tree_roots [$feed getName] [[[$block findBTerm pclk] getNet] getName]
