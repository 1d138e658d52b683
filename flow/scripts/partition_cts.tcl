# =============================================================================
# partition_cts.tcl  Leaf clusters and input hold cells of a partition
# =============================================================================
# Sourced by cts.tcl ahead of the tree, where the top builds its trunk.
set block [ord::get_db_block]

# Leaf clusters
if {[info exists ::env(CTS_SINK_CLUSTER)]} {
  lassign $::env(CTS_SINK_CLUSTER) cluster_size cluster_diameter
  set_cts_config -sink_clustering_size $cluster_size \
    -sink_clustering_max_diameter $cluster_diameter
}

# Input port buffers as hold cells
# An input may change at the mean clock edge, so nearly every port register
# needs more delay behind its pin than a port buffer gives, and the hold
# repair used to add a second buffer to each. A port buffer with setup slack
# to spare becomes one of the platform's hold cells instead, which is smaller
# than the buffer pair. Setup repair can still size it back.
set hold_cell [lindex [get_lib_cells */$::env(PORT_HOLD_CELL)] 0]
set swapped 0
estimate_parasitics -placement
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![string match {input[0-9]*} [$inst getName]]} {
      continue
    }
    if {[get_property [get_pins [$inst getName]/Y] slack_max] > $::env(PORT_HOLD_SLACK)} {
      replace_cell [get_cells [$inst getName]] $hold_cell
      incr swapped
    }
  }
}
puts "partition_cts: $swapped input buffers to $::env(PORT_HOLD_CELL)"
estimate_parasitics -placement

# The smallest hold cell joins the clock stage's hold repair. The route and
# ECO stages bar it again with the platform's other weak cells.
unset_dont_use [get_lib_cells */HB1xp67_ASAP7_75t_*]
