# =============================================================================
# check_floorplan.tcl  Hold a placed level to its floorplan and scan targets
# =============================================================================
source $::env(FLOW_SCRIPTS)/common.tcl

set database $::env(CHECK_DB)
if {[file extension $database] eq ".def"} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_def $database
} else {
  read_db $database
}
set block [ord::get_db_block]
set failures 0

proc verdict {name ok detail} {
  global failures
  if {$ok} {
    puts [format "PASS  %-22s %s" $name $detail]
  } else {
    puts [format "FAIL  %-22s %s" $name $detail]
    incr failures
  }
}

proc box_of {object} {
  set box [$object getBBox]
  return [list [to_microns [$box xMin]] [to_microns [$box yMin]] [to_microns [$box xMax]] [to_microns [$box yMax]]]
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {[to_microns [$core dx]] * [to_microns [$core dy]]}]
# Hard macros: the SRAMs in a partition, the partitions at the top
set macros [insts_of_master fake*]
if {[info exists ::env(PARTITIONS)]} {
  foreach partition $::env(PARTITIONS) {
    lappend macros {*}[insts_of_master $partition]
  }
}
set halo $::env(MACRO_HALO)
set tolerance 0.1

# -----------------------------------------------------------------------------
# Utilization
# -----------------------------------------------------------------------------
# Placement comes before the tree, hold buffers and routing repair, which the
# outline allows 15% of cell area for, so a placed level lies up to 10 points
# under its target and never over it.
# The top has no utilization target of its own.
if {[info exists ::env(UTILIZATION)]} {
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
      continue
    }
    set used [expr {$used + [to_microns [$master getWidth]] * [to_microns [$master getHeight]]}]
  }
  set utilization [expr {100.0 * $used / $core_area}]
  set target $::env(UTILIZATION)
  verdict utilization [expr {$utilization <= $target && $utilization >= $target - 10}] \
    [format "%.1f%% against a target of %s%%" $utilization $target]
}

# -----------------------------------------------------------------------------
# Macros: inside the core, apart, halos clear, facing pairs
# -----------------------------------------------------------------------------
set bad {}
foreach macro $macros {
  lassign [box_of $macro] x0 y0 x1 y1
  if {$x0 < [to_microns [$core xMin]] || $y0 < [to_microns [$core yMin]] ||
      $x1 > [to_microns [$core xMax]] || $y1 > [to_microns [$core yMax]]} {
    lappend bad "[$macro getName] outside the core"
  }
  if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend bad "[$macro getName] not fixed"
  }
  foreach other $macros {
    lassign [box_of $other] u0 v0 u1 v1
    if {[string compare [$macro getName] [$other getName]] < 0 &&
        $x0 < $u1 - $tolerance && $u0 < $x1 - $tolerance &&
        $y0 < $v1 - $tolerance && $v0 < $y1 - $tolerance} {
      lappend bad "[$macro getName] overlaps [$other getName]"
    }
  }
}
verdict macro_placement [expr {[llength $bad] == 0}] \
  "[llength $macros] macros [join [lrange $bad 0 4] {, }]"

# Standard cells keep out of the halo round every macro
set intruders 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} {
    continue
  }
  lassign [box_of $inst] x0 y0 x1 y1
  foreach macro $macros {
    lassign [box_of $macro] u0 v0 u1 v1
    if {$x0 < $u1 + $halo - $tolerance && $u0 - $halo + $tolerance < $x1 &&
        $y0 < $v1 + $halo - $tolerance && $v0 - $halo + $tolerance < $y1} {
      incr intruders
      break
    }
  }
}
verdict macro_halo [expr {$intruders == 0}] "$intruders cells within $halo um of a macro"

# Facing pairs: west macro mirrored (MY), east macro in R0, pin edges a
# channel apart
foreach pair $::env(MACRO_PAIRS) {
  lassign [split $pair :] master channel
  set members [lsort -real -index 1 [lmap inst [insts_of_master $master] {
    list $inst [lindex [box_of $inst] 0]
  }]]
  set faults {}
  if {[llength $members] == 0} {
    lappend faults "no $master placed"
  }
  foreach {west east} $members {
    lassign $west west_inst
    lassign $east east_inst
    if {$east_inst eq ""} {
      lappend faults "[$west_inst getName] has no partner"
      continue
    }
    set gap [expr {[lindex [box_of $east_inst] 0] - [lindex [box_of $west_inst] 2]}]
    if {[$west_inst getOrient] ne "MY" || [$east_inst getOrient] ne "R0"} {
      lappend faults "[$west_inst getName] [$west_inst getOrient], [$east_inst getName] [$east_inst getOrient]"
    }
    if {abs($gap - $channel) > $tolerance} {
      lappend faults [format "channel %.2f um after %s" $gap [$west_inst getName]]
    }
  }
  verdict "orientation $master" [expr {[llength $faults] == 0}] \
    "[llength $members] macros, channel $channel um [join [lrange $faults 0 3] {, }]"
}

# -----------------------------------------------------------------------------
# Pins: side and layer
# -----------------------------------------------------------------------------
set faults {}
set pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr pins
  set name [$bterm getName]
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    lappend faults "$name unplaced"
    continue
  }
  set pin_box [lindex [[lindex $bpins 0] getBoxes] 0]
  set layer [[$pin_box getTechLayer] getName]
  if {[$pin_box yMax] >= [$die yMax]} {
    set side north
  } elseif {[$pin_box yMin] <= [$die yMin]} {
    set side south
  } elseif {[$pin_box xMax] >= [$die xMax]} {
    set side east
  } else {
    set side west
  }
  set wanted ""
  foreach candidate {north south east west} {
    set variable PINS_[string toupper $candidate]
    if {[info exists ::env($variable)] && [matches_any $name $::env($variable)]} {
      set wanted $candidate
      break
    }
  }
  if {$wanted eq ""} {
    lappend faults "$name has no side in the plan"
  } elseif {$side ne $wanted} {
    lappend faults "$name on the $side side, planned $wanted"
  }
  if {$side in {north south} && $layer ne "M5"} {
    lappend faults "$name on $layer, north and south pins are on M5"
  }
  if {$side in {east west} && $layer ni {M4 M6}} {
    lappend faults "$name on $layer, east and west pins are on M4 or M6"
  }
}
verdict pins [expr {[llength $faults] == 0}] \
  "$pins signal pins [join [lrange $faults 0 4] {, }]"

# -----------------------------------------------------------------------------
# Routing layers
# -----------------------------------------------------------------------------
# Partitions route to M6 and the top to M7, and the supply pins of a
# partition are on M6. The quadrant's signals stop at M5, which leaves M6
# over the quadrants to the top.
set top_layer [dict get {kalisz M7 quadrant M6 l1_cache M6} $::env(DESIGN_NAME)]
set signal_layer [dict get {kalisz M7 quadrant M5 l1_cache M6} $::env(DESIGN_NAME)]
set tech [ord::get_db_tech]
set limit [[$tech findLayer $top_layer] getRoutingLevel]
set signal_limit [[$tech findLayer $signal_layer] getRoutingLevel]
set faults {}
if {$::env(MAX_ROUTING_LAYER) ne $signal_layer} {
  lappend faults "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER)"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach pin_box [$bpin getBoxes] {
      if {[[$pin_box getTechLayer] getRoutingLevel] > $signal_limit} {
        lappend faults "[$bterm getName] on [[$pin_box getTechLayer] getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set layer [$wire getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $limit} {
        lappend faults "[$net getName] strap on [$layer getName]"
        break
      }
    }
  }
}
if {$top_layer eq "M6"} {
  foreach net {VDD VSS} {
    set bterm [$block findBTerm $net]
    set layers {}
    if {$bterm ne "NULL"} {
      foreach bpin [$bterm getBPins] {
        foreach pin_box [$bpin getBoxes] {
          lappend layers [[$pin_box getTechLayer] getName]
        }
      }
    }
    if {[lsort -unique $layers] ne "M6"} {
      lappend faults "$net pins on {[lsort -unique $layers]}"
    }
  }
}
verdict routing_layers [expr {[llength $faults] == 0}] \
  "signals up to $signal_layer, straps up to $top_layer [join [lrange $faults 0 4] {, }]"

# -----------------------------------------------------------------------------
# Scan flops and chains
# -----------------------------------------------------------------------------
set scan_en_net [[$block findBTerm scan_en] getNet]
set plain 0
set scan_flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match DFFHQN* $master_name]} {
    incr plain
  } elseif {[string match SDFH* $master_name]} {
    lappend scan_flops $inst
  }
}
verdict scan_flops [expr {$plain == 0 && [llength $scan_flops] > 0}] \
  "[llength $scan_flops] scan flops, $plain plain flops"

# Every SE is on scan_en, directly or through buffers, and every SI is
# driven. An SI on another flop's output is a chain link.
proc source_net {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return NULL
}

set loose {}
set links 0
set next [dict create]
set has_previous [dict create]
foreach flop $scan_flops {
  set enable [[$flop findITerm SE] getNet]
  if {$enable eq "NULL" || [source_net $enable] ne $scan_en_net} {
    lappend loose "[$flop getName]/SE"
  }
  set scan_in [[$flop findITerm SI] getNet]
  if {$scan_in eq "NULL"} {
    lappend loose "[$flop getName]/SI"
    continue
  }
  foreach iterm [[source_net $scan_in] getITerms] {
    if {[$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "QN" &&
        [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      dict set next [[$iterm getInst] getName] [$flop getName]
      dict set has_previous [$flop getName] 1
      incr links
    }
  }
}
set longest 0
dict for {head successor} $next {
  if {[dict exists $has_previous $head]} {
    continue
  }
  set length 1
  set flop $head
  while {[dict exists $next $flop] && $length <= [llength $scan_flops]} {
    set flop [dict get $next $flop]
    incr length
  }
  set longest [expr {max($longest, $length)}]
}
verdict scan_connections [expr {[llength $loose] == 0}] \
  "[llength $loose] loose SE or SI pins [join [lrange $loose 0 3] {, }]"
verdict scan_chains [expr {$longest <= 1000}] \
  "$links chain links, longest chain $longest flops (at most 1000)"

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------
if {$failures > 0} {
  puts "check_floorplan: $failures targets missed in $database"
  exit 1
}
puts "check_floorplan: every target met in $database"
