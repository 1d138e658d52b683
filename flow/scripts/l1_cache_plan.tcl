# =============================================================================
# l1_cache_plan.tcl  L1 outline, macros and pins
# =============================================================================
init_outline $::env(CORE_WIDTH) $::env(CORE_HEIGHT) $::env(CORE_MARGIN)
set core [[ord::get_db_block] getCoreArea]
set core_width [to_microns [$core dx]]
set core_height [to_microns [$core dy]]
set core_x [to_microns [$core xMin]]

# -----------------------------------------------------------------------------
# Data banks
# -----------------------------------------------------------------------------
# Bank b is macros 2b (west, FN, which OpenROAD calls MY) and 2b+1 (east,
# R0). Both pin edges open onto the bank channel, and the pairs stand back
# to back. The macros stand flush with the north core edge, which leaves a
# band of rows under them for the return registers, over the return pins.
set data_macros [insts_of_master fakeram_256x128]
set data_width [master_width [lindex $data_macros 0]]
set data_height [master_height [lindex $data_macros 0]]
set channel $::env(BANK_CHANNEL)
set bank_width [expr {2 * $data_width + $channel}]
set centre_width $::env(CENTRE_COLUMN)
set data_y [expr {$core_height - $data_height}]

set bank_x {}
foreach bank {0 1 2 3} {
  set x [expr {$bank * $bank_width}]
  if {$bank >= 2} {
    set x [expr {$x + $centre_width}]
  }
  lappend bank_x $x
  set west [lindex $data_macros [expr {2 * $bank}]]
  set east [lindex $data_macros [expr {2 * $bank + 1}]]
  place_block $west $x $data_y MY
  place_block $east [expr {$x + $data_width + $channel}] $data_y R0
}

# -----------------------------------------------------------------------------
# Tags and owner words, centre column
# -----------------------------------------------------------------------------
set centre_x [expr {2 * $bank_width}]
set centre_mid [expr {$centre_x + $centre_width / 2.0}]
set tag_macros [insts_of_master fakeregfile_64x64]
set tag_width [master_width [lindex $tag_macros 0]]
set tag_height [master_height [lindex $tag_macros 0]]
set tag_channel $::env(TAG_CHANNEL)
set tag_y [expr {$core_height - $tag_height}]
place_block [lindex $tag_macros 0] [expr {$centre_mid - $tag_channel / 2.0 - $tag_width}] $tag_y MY
place_block [lindex $tag_macros 1] [expr {$centre_mid + $tag_channel / 2.0}] $tag_y R0

set owner [lindex [insts_of_master fakeram7_64x28] 0]
set owner_y [expr {$tag_y - 2 * $::env(MACRO_HALO) - [master_height $owner]}]
place_block $owner [expr {$centre_mid + $tag_channel / 2.0}] $owner_y R0

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------
set die_mid [expr {$core_x + $core_width / 2.0}]
set centre_from [expr {$core_x + $centre_x}]
set centre_to [expr {$centre_from + $centre_width}]

# Spine edge: clock in the middle, requests, load completions and victim
# tags over the centre column, store completions over the east column by
# the L2 request queue, configuration and scan over the west banks
set east_x [expr {$core_x + [lindex $bank_x 3] + $bank_width}]
spread_pins {clk rst_n} north M5 [expr {$die_mid - 0.5}] [expr {$die_mid + 0.5}]
spread_pins [ports_matching {req_* cpl_load_* vta_*}] north M5 $centre_from $centre_to
spread_pins [ports_matching {cpl_store_*}] north M5 $east_x [expr {$east_x + 10.0}]
spread_pins [ports_matching {cfg_* scan_*}] north M5 $core_x [expr {$centre_from - 2.0}]

# Line return: each bank's 256 bits under its own width, bit 0 to the west
foreach bank {0 1 2 3} x $bank_x {
  set pins {}
  for {set bit [expr {256 * $bank}]} {$bit < 256 * ($bank + 1)} {incr bit} {
    lappend pins "ret_data\[$bit\]"
  }
  spread_pins $pins south M5 [expr {$core_x + $x}] [expr {$core_x + $x + $bank_width}]
}
spread_pins [ports_matching {ret_valid ret_warp* ret_reg*}] south M5 $centre_from $centre_to

# L2 side
set east_from [expr {[to_microns [$core yMin]] + 2.0}]
set east_to [expr {[to_microns [$core yMax]] - 2.0}]
spread_pins [ports_matching {l2req_* l2fill_*}] east M4 $east_from $east_to
