# =============================================================================
# quadrant_plan.tcl  Quadrant outline, macros and pins
# =============================================================================
init_outline $::env(CORE_WIDTH) $::env(CORE_HEIGHT) $::env(CORE_MARGIN)
set core [[ord::get_db_block] getCoreArea]
set core_width [to_microns [$core dx]]
set core_x [to_microns [$core xMin]]
set die_mid [expr {$core_x + $core_width / 2.0}]

# -----------------------------------------------------------------------------
# Victim tag macros
# -----------------------------------------------------------------------------
# The two ways stand on the south edge as a facing pair, west one mirrored,
# so that both pin edges open onto the channel that holds the probe, hit
# and score logic under the score and probe pins.
set vta_macros [insts_of_master fakeram7_64x28]
set vta_width [master_width [lindex $vta_macros 0]]
set channel $::env(VTA_CHANNEL)
set pair_mid [expr {0.75 * $core_width}]
place_block [lindex $vta_macros 0] [expr {$pair_mid - $channel / 2.0 - $vta_width}] 0 MY
place_block [lindex $vta_macros 1] [expr {$pair_mid + $channel / 2.0}] 0 R0

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------
set edge_from [expr {$core_x + 1.0}]
set edge_to [expr {$core_x + $core_width - 1.0}]

# Dispatch along the north edge, over the warp buffers
spread_pins [ports_matching {disp_*}] north M5 $edge_from $edge_to

# Spine edge: clock in the middle, issue side to the west, scores and
# victim tags to the east over the macro pair
spread_pins {clk rst_n} south M5 [expr {$die_mid - 0.5}] [expr {$die_mid + 0.5}]
spread_pins [ports_matching {cfg_* scan_* cpl_* iss_*}] south M5 $edge_from [expr {$die_mid - 1.0}]
spread_pins [ports_matching {decay_tick cutoff* vta_* score_*}] south M5 [expr {$die_mid + 1.0}] $edge_to
