# =============================================================================
# cts.tcl  Clock tree, timing repair at two corners
# =============================================================================
source $::env(FLOW_SCRIPTS)/common.tcl

set ::timing_corners {slow fast}
read_stage_db place
read_sdc $::env(SDC_FILE)
set_parasitic_model
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Clock wires
# The platform's clock wire model is 51 ohm/um, but the tree is routed on M5.
set_wire_rc -clock -layer M5

# SRAM clock pins off the tree builder
# The tree builder gives macros a tree of their own, clocked well ahead of the
# registers. The SRAM clock pins are taken off the clock net here and joined
# to the register tree once it is built.
set sram_clocks {}
foreach inst [insts_of_master fake*] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk wclk rclk} && [$iterm getNet] ne "NULL"} {
      lappend sram_clocks $iterm
      $iterm disconnect
    }
  }
}

# Tree
# A level with a planned trunk builds it first and grows the tree from the
# trunk's end. The builder's dummy loads are left out, because with two
# corners loaded it finds no layout for the inverter it picks (CTS-0118).
repair_clock_inverters
set tree_roots {}
if {[info exists ::env(CLOCK_TRUNK)]} {
  source $::env(FLOW_SCRIPTS)/$::env(CLOCK_TRUNK)
}
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load \
  {*}[expr {[llength $tree_roots] ? [list -clk_nets $tree_roots] : {}}]

# SRAM clock pins on the register tree
# Each pin gets a leaf buffer of its own beside it, fed from the input net of
# the nearest leaf buffer, so that it sits at the depth of the registers.
set leaves {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_leaf_* [$inst getName]]} {
    lappend leaves $inst
  }
}
set index 0
foreach iterm $sram_clocks {
  set leaf_master [[lindex $leaves 0] getMaster]
  set pin_box [$iterm getBBox]
  set pin_x [$pin_box xCenter]
  set pin_y [$pin_box yCenter]
  set nearest ""
  set best_distance 0
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $best_distance} {
      set nearest $leaf
      set best_distance $distance
    }
  }
  set feed [[$nearest findITerm A] getNet]
  set buffer [odb::dbInst_create $block $leaf_master clkbuf_sram_$index]
  set net [odb::dbNet_create $block clknet_sram_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
  $buffer setPlacementStatus PLACED
  incr index
}
puts "cts: [llength $sram_clocks] SRAM clock pins on leaf buffers beside them"

# A level's own clean-up of the built tree, legalised by the detailed
# placement that follows.
if {[info exists ::env(CTS_HOOK)]} {
  source $::env(FLOW_SCRIPTS)/$::env(CTS_HOOK)
}

set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement

# Constraints against the built tree
# The port budgets count from the mean clock arrival at the registers, which
# the SDC reads only once the tree is marked as built.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
report_clock_skew -digits 1 > $::env(LEVEL_OUT)/cts/clock_skew_tree.rpt

# Timing repair
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(SETUP_MARGIN) \
  -max_buffer_percent 40
detailed_placement
check_placement -verbose
estimate_parasitics -placement
global_connect

write_db $::env(LEVEL_OUT)/cts/$::env(DESIGN_NAME).odb
report_stage cts
