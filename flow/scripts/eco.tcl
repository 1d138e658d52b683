# =============================================================================
# eco.tcl  Repair against extracted wires, then route again
# =============================================================================
# Each round repairs slew, hold and setup against the parasitics extracted
# from the routed wires, routes the change and extracts again. A level's
# eco.mk may set:
#   ECO_SLEW_MARGIN  percent under the slew limit that the repair aims at (0)
#   ECO_HOLD_MARGIN  hold margin in ps (HOLD_MARGIN)
#   ECO_SETUP_MARGIN setup margin in ps (SETUP_MARGIN)
#   ECO_REROUTE      full: every signal and clock wire is routed afresh
#                    incremental: only the nets that the repair touched
#                    a list gives one of these a round, and its last entry
#                    serves the rounds after it (full)
#   ECO_ROUNDS       rounds of repair and routing, ended early once nothing
#                    is left to repair (1)
#   ECO_INPUT_MARGIN pairs of input port and margin in ps: the repair times
#                    the port as arriving that much later than its budget
#   ECO_CLOCK_REACH  leaf distance in um: a register further than this from
#                    its leaf buffer goes to the nearest leaf buffer in the
#                    first incremental round (0, none)
#   ECO_SLEW_UPSIZE  1: from the second incremental round on, a buffer that
#                    drives a pin over the slew limit is upsized first (0)
#   ECO_FILLERS_FIRST 1: a full round takes the fillers out before its
#                    repair, not after it (0)
#   ECO_CLOCK_SPLIT  clock slew in ps: a full round splits each leaf net with
#                    a clock pin over this slew at the repair's corners, and
#                    the loop goes on while one is left and the next round
#                    is a full one (0, none)
source $::env(FLOW_SCRIPTS)/common.tcl

proc setting {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

set ::timing_corners {slow fast}
set ::clock_tree_built 1
read_stage_db route
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_parasitic_model
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)
foreach corner $::timing_corners {
  read_spef -corner $corner $::env(LEVEL_OUT)/route/$::env(DESIGN_NAME).spef
}
set out $::env(LEVEL_OUT)/eco
set block [ord::get_db_block]

# Input margins
# The repair alone times these ports later than the SDC's budget. Sign-off
# reads the budget itself. The budget is taken from the SDC's own line for
# the port, against the same reference register.
foreach {port margin} [setting ECO_INPUT_MARGIN {}] {
  set channel [open $::env(SDC_FILE)]
  set sdc [read $channel]
  close $channel
  set lines [regexp -all -inline -line "^set_input_delay +\\{\\*\\}\\\$(\\w+) +-max +(\\d+) +\\\[get_ports $port\\\]\$" $sdc]
  if {[llength $lines] != 3} {
    error "eco: expected one -max input budget of $port in the SDC, found [expr {[llength $lines] / 3}]"
  }
  lassign $lines line edge budget
  set_input_delay {*}[set ::$edge] -max [expr {$budget + $margin}] [get_ports $port]
  puts "eco: $port timed at [expr {$budget + $margin}] ps in the repair, budget $budget ps"
}

set slew_margin [setting ECO_SLEW_MARGIN 0]
set hold_margin [setting ECO_HOLD_MARGIN $::env(HOLD_MARGIN)]
set ::setup_margin [setting ECO_SETUP_MARGIN $::env(SETUP_MARGIN)]
set reroute [setting ECO_REROUTE full]
set rounds [setting ECO_ROUNDS 1]
foreach mode $reroute {
  if {$mode ni {full incremental}} {
    error "ECO_REROUTE must list full or incremental, not $mode"
  }
}
if {[llength $reroute] == 0} {
  error "ECO_REROUTE is empty"
}
if {[lindex $reroute 0] eq "full" && [setting ECO_CLOCK_REACH 0] > 0} {
  error "ECO_CLOCK_REACH needs an incremental first round"
}

# Reroute of a round, counted from 1
proc round_mode {reroute round} {
  return [lindex $reroute [expr {min($round, [llength $reroute]) - 1}]]
}

proc cell_list {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    lappend cells "[$inst getName] [[$inst getMaster] getName]"
  }
  return [lsort $cells]
}

# Every net's pins, with the place and master of each pin's cell
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set list {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend list "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]"
    }
    dict set pins [$net getName] [lsort $list]
  }
  return $pins
}

proc repair {slew_margin hold_margin} {
  if {$slew_margin > 0} {
    repair_design -slew_margin $slew_margin
  } else {
    repair_design
  }
  repair_timing -hold -hold_margin $hold_margin -setup_margin $::setup_margin \
    -max_buffer_percent 40
  set setup_options {}
  if {[info exists ::env(ECO_KEEP_BUFFERS)] && $::env(ECO_KEEP_BUFFERS)} {
    lappend setup_options -skip_buffer_removal
  }
  repair_timing -setup -setup_margin $::setup_margin -repair_tns 100 {*}$setup_options
}

# Far clock sinks
# The tree builder can hang a register on a leaf buffer tens of microns away,
# and that leaf wire can break the clock slew limit once routed. Such a
# register moves to the nearest leaf buffer of the same clock, if that one is
# within reach. The next round repairs hold and setup on the new leaf wires.
proc move_far_sinks {reach} {
  set block [ord::get_db_block]
  set leaves {}
  foreach net [$block getNets] {
    if {![regexp {^clknet_leaf_\d+_(.+)$} [$net getName] -> root]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend leaves [list $net $root {*}[center [$iterm getInst]]]
      }
    }
  }

  set moved 0
  foreach leaf $leaves {
    lassign $leaf net root x y
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      lassign [center [$iterm getInst]] sink_x sink_y
      set best_net $net
      set best [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
      if {$best <= $reach} {
        continue
      }
      set far $best
      foreach other $leaves {
        lassign $other other_net other_root other_x other_y
        set distance [expr {abs($sink_x - $other_x) + abs($sink_y - $other_y)}]
        if {$other_root eq $root && $distance < $best} {
          set best $distance
          set best_net $other_net
        }
      }
      if {$best_net ne $net && $best <= $reach} {
        set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        $iterm disconnect
        $iterm connect $best_net
        puts [format "eco: %s from %s (%.1f um) to %s (%.1f um)" $name [$net getName] $far \
          [$best_net getName] $best]
        incr moved
      }
    }
  }
  puts "eco: $moved far clock sinks moved"
}

# Slew misses on long wires
# repair_design times a net that the round has not touched with its global
# route, and a long detour of the detailed route can leave its far pins over
# the limit round after round. The buffer that drives such a pin is upsized
# to about twice its drive, in the same threshold voltage.
proc upsize_slew_drivers {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set report [sta::redirect_string_end]
  set drivers {}
  foreach {line pin} [regexp -all -inline -line {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $report] {
    set net [get_nets -of_objects [get_pins $pin]]
    foreach driver [get_pins -of_objects $net -filter "direction == output"] {
      set inst [get_cells -of_objects $driver]
      if {[lsearch -exact $drivers $inst] < 0} {
        lappend drivers $inst
      }
    }
  }

  set sizes {2 BUFx4 3 BUFx6f 4 BUFx8 5 BUFx10 6 BUFx12 8 BUFx16f 10 BUFx24}
  set upsized 0
  foreach inst $drivers {
    set master [get_property [get_lib_cells -of_objects $inst] name]
    if {![regexp {^BUFx(\d+)f?_ASAP7_75t_(\w+)$} $master -> drive flavor] || ![dict exists $sizes $drive]} {
      puts "eco: slew driver [get_full_name $inst] ($master) left as it is"
      continue
    }
    set bigger "[dict get $sizes $drive]_ASAP7_75t_$flavor"
    replace_cell $inst $bigger
    puts "eco: slew driver [get_full_name $inst] from $master to $bigger"
    incr upsized
  }
  puts "eco: $upsized slew drivers upsized"
}

# Slow clock leaves
# A leaf net of many sinks can come out of a full reroute with a wire whose
# far pins break the clock slew limit, and a larger driver does not mend a
# slew that the wire sets. Such a leaf gets a second buffer on the same
# input net, placed at the centre of the half of the sinks farthest from
# the first buffer, and that half moves to it. Both buffers take the size of
# half the drive, in the same threshold voltage, so that a split adds little
# area. The round's legalization places the new buffer, and the next round
# repairs hold and setup on the new wires.
proc slow_leaves {limit} {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    if {![regexp {^clknet_leaf_} [$net getName]]} {
      continue
    }
    set worst 0.0
    foreach pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"] {
      set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
    if {$worst > $limit} {
      lappend leaves [list $net $worst]
    }
  }
  return $leaves
}

proc split_slow_leaves {limit} {
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set split 0
  foreach leaf [slow_leaves $limit] {
    lassign $leaf net worst
    set driver NULL
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        lappend sinks $iterm
      }
    }
    lassign [center $driver] x y
    set by_distance {}
    foreach iterm $sinks {
      lassign [center [$iterm getInst]] sink_x sink_y
      lappend by_distance [list [expr {abs($sink_x - $x) + abs($sink_y - $y)}] $iterm $sink_x $sink_y]
    }
    set far [lrange [lsort -real -decreasing -index 0 $by_distance] 0 [expr {[llength $sinks] / 2 - 1}]]
    if {[llength $far] == 0} {
      puts [format "eco: leaf %s (%.1f ps) has too few sinks to split" [$net getName] $worst]
      continue
    }
    # The new buffer and its net take names of their own kind, after the
    # leaf's buffer and net: an instance and a net of one name make a
    # netlist that Verilog readers refuse, and a SPEF name map that gives
    # the net no parasitics.
    set suffix _split
    for {set index 2} {1} {incr index} {
      set inst_name "[$driver getName]$suffix"
      set name "[$net getName]$suffix"
      if {$inst_name ne $name && [$block findInst $inst_name] eq "NULL" && [$block findNet $inst_name] eq "NULL" &&
          [$block findInst $name] eq "NULL" && [$block findNet $name] eq "NULL"} {
        break
      }
      set suffix _split$index
    }
    set input [[$driver findITerm A] getNet]
    set master [$driver getMaster]
    set halves {BUFx24 BUFx12 BUFx16f BUFx8 BUFx12f BUFx6f BUFx12 BUFx6f BUFx10 BUFx5 BUFx8 BUFx4}
    if {[regexp {^(BUFx\d+f?)_ASAP7_75t_(\w+)$} [$master getName] -> size flavor] && [dict exists $halves $size]} {
      set half [[ord::get_db] findMaster "[dict get $halves $size]_ASAP7_75t_$flavor"]
      if {$half ne "NULL"} {
        $driver swapMaster $half
        set master $half
      }
    }
    set buffer [odb::dbInst_create $block $master $inst_name]
    set wire [odb::dbNet_create $block $name]
    $wire setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $wire
    set sum_x 0.0
    set sum_y 0.0
    foreach item $far {
      lassign $item distance iterm sink_x sink_y
      $iterm disconnect
      $iterm connect $wire
      set sum_x [expr {$sum_x + $sink_x}]
      set sum_y [expr {$sum_y + $sink_y}]
    }
    set count [llength $far]
    $buffer setLocation [expr {round($sum_x / $count * $unit)}] [expr {round($sum_y / $count * $unit)}]
    $buffer setPlacementStatus PLACED
    puts [format "eco: leaf %s (%.1f ps) split: %d of %d sinks to %s through %s, both buffers %s" \
      [$net getName] $worst $count [llength $sinks] $name $inst_name [$master getName]]
    incr split
  }
  puts "eco: $split clock leaves split"
  return $split
}

proc center {inst} {
  set box [$inst getBBox]
  set unit [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]]
}

proc set_layers {} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    $::env(ROUTING_ADJUSTMENT)
}

# Full round
# The repaired cells are legalized, and every signal and clock wire is routed
# afresh, since a partial reroute of a routed block stopped on pins without
# access. The hold repair may legalize its buffers at once, and the
# fillers then leave it no room: with ECO_FILLERS_FIRST they go before the
# repair and come back after the routing.
proc full_round {out slew_margin hold_margin} {
  set block [ord::get_db_block]
  set fillers_first [setting ECO_FILLERS_FIRST 0]
  if {$fillers_first} {
    remove_fillers
  }
  set before [cell_list]
  set split_limit [setting ECO_CLOCK_SPLIT 0]
  if {$split_limit > 0} {
    split_slow_leaves $split_limit
  }
  repair $slew_margin $hold_margin
  set changed [expr {[cell_list] ne $before}]
  if {!$changed && $fillers_first} {
    filler_placement $::env(FILL_CELLS)
    global_connect
  } elseif {$changed} {
    remove_fillers
    detailed_placement
    check_placement -verbose
    foreach net [$block getNets] {
      if {[$net getSigType] in {POWER GROUND}} {
        continue
      }
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    set_layers
    global_route -congestion_report_file $out/congestion.rpt
    detailed_route -output_drc $out/route_drc.rpt -verbose 1
    filler_placement $::env(FILL_CELLS)
    check_placement -verbose
    global_connect
  }
  return $changed
}

# Incremental round
# Only new and resized cells move: the others are locked while the new ones
# are legalized. Only the nets whose pins changed, moved or changed master
# lose their wires, so that the clock tree and every other net keep theirs.
proc incremental_round {out round slew_margin hold_margin} {
  set block [ord::get_db_block]
  set before [net_pins]
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  remove_fillers
  set_layers
  global_route -start_incremental
  set reach [setting ECO_CLOCK_REACH 0]
  if {$round == 1 && $reach > 0} {
    move_far_sinks $reach
  }
  if {$round > 1 && [setting ECO_SLEW_UPSIZE 0]} {
    upsize_slew_drivers
  }
  repair $slew_margin $hold_margin

  set status [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
      dict set status $name [$inst getPlacementStatus]
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
      }
    }
  }
  detailed_placement
  dict for {name placement} $status {
    [$block findInst $name] setPlacementStatus $placement
  }
  check_placement -verbose

  set after [net_pins]
  set touched 0
  dict for {name pins} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
      continue
    }
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr touched
  }
  puts "eco: round $round touched $touched nets"
  global_route -end_incremental -congestion_report_file $out/congestion_$round.rpt
  if {$touched > 0} {
    patch_route $out
  }
  filler_placement $::env(FILL_CELLS)
  check_placement -verbose
  global_connect
  return [expr {$touched > 0}]
}

# Detailed route of a patched block
# The router can stop on a pin without an access point (DRT-1231), on a net
# that the repair did not touch. That net loses its wires too, and the
# router runs again.
proc patch_route {out} {
  set block [ord::get_db_block]
  for {set try 1} {$try <= 4} {incr try} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $out/route_drc.rpt -verbose 1} message]
    set route_log [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
    if {[llength $pins] == 0} {
      error $message
    }
    foreach {line pin} $pins {
      # The database keeps the escapes of the names that the message shows.
      set slash [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} {
        error "eco: no instance for pin $pin"
      }
      set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
      puts "eco: pin $pin without access, net [$net getName] routed again"
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }
  error "eco: detailed route still stops on pins without access after $try tries"
}

# What is left to repair after a round. A slow clock leaf counts only when
# the next round is a full one, since only a full round splits leaves.
proc misses {hold_margin next_mode} {
  set slew [sta::max_slew_violation_count]
  set split_limit [setting ECO_CLOCK_SPLIT 0]
  if {$split_limit > 0 && $next_mode eq "full"} {
    incr slew [llength [slow_leaves $split_limit]]
  }
  set hold [expr {[sta::worst_slack -min -corner fast] < 0.0}]
  set setup [expr {[sta::worst_slack -max -corner slow] < 0.0}]
  return [expr {$slew + $hold + $setup}]
}

set changed 0
set routed 0
for {set round 1} {$round <= $rounds} {incr round} {
  if {[round_mode $reroute $round] eq "full"} {
    set round_changed [full_round $out $slew_margin $hold_margin]
  } else {
    set round_changed [incremental_round $out $round $slew_margin $hold_margin]
  }
  puts "eco: round $round cells changed: $round_changed"
  if {!$round_changed} {
    break
  }
  set changed 1
  set routed 1
  # The next round reads the parasitics of this round's wires.
  write_routed eco
  if {[misses $hold_margin [round_mode $reroute [expr {$round + 1}]]] == 0} {
    break
  }
}
puts "eco: cells changed: $changed"

if {!$routed} {
  write_routed eco
}
set violations 0
if {$changed} {
  set violations [router_violations $out/route_drc.rpt]
}
# Electrical misses on the new wires, which only a further round would mend
set slew_misses [sta::max_slew_violation_count]
set extra [dict create changed $changed drc $violations slew_violations $slew_misses \
  rounds [expr {min($round, $rounds)}]]
if {[setting ECO_CLOCK_SPLIT 0] > 0} {
  dict set extra slow_clock_leaves [llength [slow_leaves [setting ECO_CLOCK_SPLIT 0]]]
}
report_stage eco $extra
