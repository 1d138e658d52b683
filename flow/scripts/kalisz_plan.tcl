# =============================================================================
# kalisz_plan.tcl  Top outline, partitions and pins
# =============================================================================
set quadrants [insts_of_master quadrant]
set l1 [lindex [insts_of_master l1_cache] 0]
set quad_width [master_width [lindex $quadrants 0]]
set quad_height [master_height [lindex $quadrants 0]]
set l1_width [master_width $l1]
set l1_height [master_height $l1]
set band $::env(EDGE_BAND)
set gap $::env(PARTITION_GAP)
set spine $::env(SPINE_HEIGHT)

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------
# Quadrants in a row along the north edge, the spine under them and the L1
# against the west end of the south edge, with the edge band all round.
# The die is rounded up to whole sites and rows.
set margin 0.54
set die_width [expr {2 * $band + 4 * $quad_width + 3 * $gap}]
set die_height [expr {2 * $band + $quad_height + $spine + $l1_height}]
set core_width [expr {ceil(($die_width - 2 * $margin) / 0.054) * 0.054}]
set core_height [expr {ceil(($die_height - 2 * $margin) / 0.27) * 0.27}]
init_outline $core_width $core_height $margin
set die [[ord::get_db_block] getDieArea]
set die_width [to_microns [$die xMax]]
set die_height [to_microns [$die yMax]]

# -----------------------------------------------------------------------------
# Partitions
# -----------------------------------------------------------------------------
# Every copy of the quadrant stands in R0, so its pins keep their offsets.
proc place_partition {inst x y} {
  $inst setOrient R0
  $inst setLocation [to_dbu $x] [to_dbu $y]
  $inst setPlacementStatus FIRM
}

# A partition's pins lie on its own routing tracks, so each partition is
# placed on a multiple of the pitch of its pin layers (M5 across, M4 up),
# where those tracks meet the top's. Placed at the edge band's 3 um, the L1's
# north pins fell half a track off and had no access point (DRT-0073, run
# k15). The rounding of the die goes to the north edge band, so the spine
# keeps its planned height.
proc track_pitch {layer axis} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set tracks [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
  return [to_microns [expr {[lindex $tracks 1] - [lindex $tracks 0]}]]
}
set pitch_x [track_pitch M5 x]
set pitch_y [track_pitch M4 y]
proc on_track {value pitch direction} {
  set steps [expr {$value / $pitch}]
  set steps [expr {$direction eq "up" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
  return [expr {round($steps) * $pitch}]
}
set l1_x [on_track $band $pitch_x up]
set l1_y [on_track $band $pitch_y up]
set quad_y [on_track [expr {$l1_y + $l1_height + $spine}] $pitch_y down]
set quad_x [on_track $band $pitch_x up]
foreach quad $quadrants {
  place_partition $quad $quad_x $quad_y
  set quad_x [on_track [expr {$quad_x + $quad_width + $gap}] $pitch_x down]
}
place_partition $l1 $l1_x $l1_y

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------
# A port sits straight across the edge band from the partition pin of the
# same name, after the port prefix is renamed (disp2_ to disp_).
proc align_pins {ports inst side layer {rename {}}} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set width [to_microns [$tech_layer getWidth]]
  set length [expr {max(4 * $width, 0.2)}]
  foreach port $ports {
    set pin [string map $rename $port]
    set box [[$inst findITerm $pin] getBBox]
    switch $side {
      north { set location [list [to_microns [$box xCenter]] [expr {[to_microns [$die yMax]] - $length / 2}]] }
      south { set location [list [to_microns [$box xCenter]] [expr {[to_microns [$die yMin]] + $length / 2}]] }
      east  { set location [list [expr {[to_microns [$die xMax]] - $length / 2}] [to_microns [$box yCenter]]] }
    }
    place_pin -pin_name $port -layer $layer -location $location \
      -pin_size [pin_size $side $width $length] -force_to_die_boundary
  }
}

# Dispatch over each quadrant's dispatch pins
set index 0
foreach quad $quadrants {
  align_pins [ports_matching [list "disp${index}_*"]] $quad north M5 [list "disp${index}_" disp_]
  incr index
}

# Line return over the L1's return pins, L2 across the top region
align_pins [ports_matching {ret_*}] $l1 south M5
align_pins [ports_matching {l2req_* l2fill_*}] $l1 east M4

# Clock and reset in the channel between the second and third quadrants
set clock_x [expr {$band + 2 * $quad_width + 1.5 * $gap}]
spread_pins {clk rst_n} north M5 [expr {$clock_x - 1.0}] [expr {$clock_x + 1.0}]

# APB and scan on the west edge, from the spine up beside u_quad0
# Pins beside the L1 crowded the edge band there, since the L1 blocks every
# layer up to M6. Beside the quadrant their wires can cross on M6.
set spine_y [expr {$band + $l1_height + $spine / 2.0}]
spread_pins [ports_matching {pclk presetn apb_* scan_*}] west M4 \
  [expr {$spine_y - 4.0}] [expr {$spine_y + 28.0}]
