# =============================================================================
# scan_stitch.tcl  Scan chains stitched by placed location
# =============================================================================
set block [ord::get_db_block]

# Chain limit
# The quadrant's final revision adds about 200 flops to the same four chains,
# so its base chains stop at 950.
set chain_limit 1000
if {$::env(DESIGN_NAME) eq "quadrant"} {
  set chain_limit 950
}
if {[info exists ::env(SCAN_CHAIN_LIMIT)]} {
  set chain_limit $::env(SCAN_CHAIN_LIMIT)
}

set check_only [expr {[info exists ::env(SCAN_CHECK_ONLY)] && $::env(SCAN_CHECK_ONLY)}]
if {![info exists scan_record]} {
  set scan_record $::env(LEVEL_OUT)/place/scan_chains.txt
}

# -----------------------------------------------------------------------------
# Netlist walks
# -----------------------------------------------------------------------------
proc scan_is_repeater {inst} {
  return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}

proc scan_is_tie {inst} {
  return [string match TIE* [[$inst getMaster] getName]]
}

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Walk back from a net through buffers and inverters. Returns the net reached,
# its driving pin (empty for a port or an undriven net) and the inversions.
proc scan_trace {net} {
  set inversions 0
  while {1} {
    set driver [scan_driver $net]
    if {$driver eq "" || ![scan_is_repeater [$driver getInst]]} {
      return [list $net $driver $inversions]
    }
    set inst [$driver getInst]
    if {[string match INV* [[$inst getMaster] getName]] ||
        [string match CKINV* [[$inst getMaster] getName]]} {
      incr inversions
    }
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    if {$input eq "" || $input eq "NULL"} {
      return [list $net $driver $inversions]
    }
    set net $input
  }
}

proc scan_input_port {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [$bterm getName]
    }
  }
  return ""
}

proc scan_flop_clock {flop} {
  set net [[$flop findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  return [scan_input_port [lindex [scan_trace $net] 0]]
}

# Synchronizer first stages, by the instance names of sync_bit
proc scan_is_sync_first {flop} {
  return [string match {*_sync.first*} [$flop getName]]
}

proc scan_pin_centre {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return [list [to_microns [$box xCenter]] [to_microns [$box yCenter]]]
}

# -----------------------------------------------------------------------------
# Curve order
# -----------------------------------------------------------------------------
# Cells of a width by height grid in curve order, from (0, 0) to (width-1, 0)
proc scan_curve {x y ax ay bx by} {
  set width [expr {abs($ax + $ay)}]
  set height [expr {abs($bx + $by)}]
  set dax [expr {($ax > 0) - ($ax < 0)}]
  set day [expr {($ay > 0) - ($ay < 0)}]
  set dbx [expr {($bx > 0) - ($bx < 0)}]
  set dby [expr {($by > 0) - ($by < 0)}]
  set cells {}
  if {$height == 1} {
    for {set step 0} {$step < $width} {incr step} {
      lappend cells [list [expr {$x + $step * $dax}] [expr {$y + $step * $day}]]
    }
    return $cells
  }
  if {$width == 1} {
    for {set step 0} {$step < $height} {incr step} {
      lappend cells [list [expr {$x + $step * $dbx}] [expr {$y + $step * $dby}]]
    }
    return $cells
  }
  set ax2 [expr {$ax / 2}]
  set ay2 [expr {$ay / 2}]
  set bx2 [expr {$bx / 2}]
  set by2 [expr {$by / 2}]
  set width2 [expr {abs($ax2 + $ay2)}]
  set height2 [expr {abs($bx2 + $by2)}]
  if {2 * $width > 3 * $height} {
    if {($width2 % 2) && $width > 2} {
      incr ax2 $dax
      incr ay2 $day
    }
    return [concat [scan_curve $x $y $ax2 $ay2 $bx $by] \
              [scan_curve [expr {$x + $ax2}] [expr {$y + $ay2}] \
                 [expr {$ax - $ax2}] [expr {$ay - $ay2}] $bx $by]]
  }
  if {($height2 % 2) && $height > 2} {
    incr bx2 $dbx
    incr by2 $dby
  }
  return [concat [scan_curve $x $y $bx2 $by2 $ax2 $ay2] \
            [scan_curve [expr {$x + $bx2}] [expr {$y + $by2}] \
               $ax $ay [expr {$bx - $bx2}] [expr {$by - $by2}]] \
            [scan_curve [expr {$x + ($ax - $dax) + ($bx2 - $dbx)}] \
               [expr {$y + ($ay - $day) + ($by2 - $dby)}] \
               [expr {-$bx2}] [expr {-$by2}] [expr {-($ax - $ax2)}] [expr {-($ay - $ay2)}]]]
}

# Flops of one wedge ({angle radius flop} entries) in curve order. The angle
# is scaled by the median radius, so that grid cells are near square where
# most flops are. About two flops fall in a cell, and those in one cell are
# taken nearest first.
proc scan_wedge_order {entries} {
  set count [llength $entries]
  if {$count == 0} {
    return {}
  }
  set angles [lsort -real [lmap entry $entries {lindex $entry 0}]]
  set radii [lsort -real [lmap entry $entries {lindex $entry 1}]]
  set low [lindex $angles 0]
  set scale [expr {max(1.0, [lindex $radii [expr {$count / 2}]])}]
  set span [expr {max(1e-3, ([lindex $angles end] - $low) * $scale)}]
  set reach [expr {max(1e-3, [lindex $radii end])}]
  set size [expr {sqrt(2.0 * $span * $reach / $count)}]
  set columns [expr {max(1, int(ceil($span / $size)))}]
  set rows [expr {max(1, int(ceil($reach / $size)))}]
  set members [dict create]
  foreach entry $entries {
    lassign $entry angle radius flop
    set column [expr {min($columns - 1, int(($angle - $low) * $scale / $size))}]
    set row [expr {min($rows - 1, int($radius / $size))}]
    dict lappend members "$column $row" $flop
  }
  set order {}
  set here ""
  foreach cell [scan_curve 0 0 $columns 0 0 $rows] {
    if {![dict exists $members $cell]} {
      continue
    }
    set left [dict get $members $cell]
    while {[llength $left] > 0} {
      set pick 0
      if {$here ne ""} {
        set best ""
        set index 0
        foreach flop $left {
          lassign [$flop getLocation] x y
          set gap [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
          if {$best eq "" || $gap < $best} {
            set best $gap
            set pick $index
          }
          incr index
        }
      }
      set flop [lindex $left $pick]
      set left [lreplace $left $pick $pick]
      lappend order $flop
      set here [$flop getLocation]
    }
  }
  return $order
}

# -----------------------------------------------------------------------------
# Chains already stitched
# -----------------------------------------------------------------------------
# With SCAN_CHECK_ONLY set, the block is only read back and recorded, for
# example after the clock tree or routing. A chain is every scan_out that
# leads back to a scan flop, on the clock of its last flop.
if {$check_only} {
  set flops [insts_of_master SDFH*]
  set free_chains {}
  set chain_clock [dict create]
  set old_ties {}
  foreach name [ports_matching scan_out*] {
    if {![regexp {^scan_out\[([0-9]+)\]$} $name -> index]} {
      continue
    }
    lassign [scan_trace [[$block findBTerm $name] getNet]] net driver
    if {$driver ne "" && [string match SDFH* [[[$driver getInst] getMaster] getName]]} {
      lappend free_chains $index
      dict set chain_clock $index [scan_flop_clock [$driver getInst]]
    }
  }
  set free_chains [lsort -integer $free_chains]
} else {

  # ---------------------------------------------------------------------------
  # Free chains
  # ---------------------------------------------------------------------------
  # A chain of this level has its scan_out open, on the buffer whose tie the
  # floorplan removed, or still on a tie cell in an older floorplan. Partition
  # chains at the top pass through and are skipped. The open pins of a chain's
  # end are kept in out_open.
  set free_chains {}
  set out_open [dict create]
  set old_ties {}
  foreach name [ports_matching scan_out*] {
    if {![regexp {^scan_out\[([0-9]+)\]$} $name -> index]} {
      continue
    }
    set port_net [[$block findBTerm $name] getNet]
    if {$port_net eq "NULL"} {
      set port_net [odb::dbNet_create $block $name]
      [$block findBTerm $name] connect $port_net
    }
    lassign [scan_trace $port_net] net driver
    if {$driver ne "" && [scan_is_tie [$driver getInst]]} {
      lappend old_ties [$driver getInst]
      $driver disconnect
      set driver ""
    }
    if {$driver eq ""} {
      if {[scan_input_port $net] ne ""} {
        continue
      }
      if {[llength [$net getBTerms]] > 0} {
        set open [list port [lindex [$net getBTerms] 0]]
      } else {
        set open [list pins [$net getITerms]]
      }
    } elseif {[scan_is_repeater [$driver getInst]] &&
              [[[$driver getInst] findITerm A] getNet] eq "NULL"} {
      set open [list pins [list [[$driver getInst] findITerm A]]]
    } else {
      continue
    }
    set in_port [$block findBTerm "scan_in\[$index\]"]
    if {$in_port eq "NULL"} {
      error "scan_stitch: $name has no scan_in\[$index\]"
    }
    if {[$in_port getNet] ne "NULL" && [llength [[$in_port getNet] getITerms]] > 0} {
      error "scan_stitch: scan_in\[$index\] already has loads, but $name is open"
    }
    dict set out_open $index $open
    lappend free_chains $index
  }
  set free_chains [lsort -integer $free_chains]
  if {[llength $free_chains] == 0} {
    error "scan_stitch: no scan_out port is open, nothing to stitch"
  }

  # ---------------------------------------------------------------------------
  # Flops by clock
  # ---------------------------------------------------------------------------
  set flops [insts_of_master SDFH*]
  set by_clock [dict create]
  foreach flop $flops {
    set clock [scan_flop_clock $flop]
    if {$clock eq ""} {
      error "scan_stitch: no clock port found behind [$flop getName]/CLK"
    }
    dict lappend by_clock $clock $flop
  }

  # Each clock gets the chains it needs under the limit, and the rest go one at
  # a time to the clock with the longest chains. Clocks take ascending chain
  # indices by falling flop count, which puts apb_clk on chain 24 at the top.
  set clocks [lmap entry [lsort -integer -decreasing -index 1 [lmap clock [dict keys $by_clock] {
    list $clock [llength [dict get $by_clock $clock]]
  }]] {lindex $entry 0}]
  set count [dict create]
  set needed 0
  foreach clock $clocks {
    set share [expr {([llength [dict get $by_clock $clock]] + $chain_limit - 1) / $chain_limit}]
    dict set count $clock $share
    incr needed $share
  }
  if {$needed > [llength $free_chains]} {
    error "scan_stitch: [llength $flops] flops need $needed chains of at most $chain_limit, the level has [llength $free_chains]"
  }
  for {set spare [expr {[llength $free_chains] - $needed}]} {$spare > 0} {incr spare -1} {
    set longest [lindex $clocks 0]
    foreach clock $clocks {
      set load [expr {double([llength [dict get $by_clock $clock]]) / [dict get $count $clock]}]
      set most [expr {double([llength [dict get $by_clock $longest]]) / [dict get $count $longest]}]
      if {$load > $most} {
        set longest $clock
      }
    }
    dict incr count $longest
  }
  set chain_clock [dict create]
  set next 0
  foreach clock $clocks {
    for {set chain 0} {$chain < [dict get $count $clock]} {incr chain} {
      dict set chain_clock [lindex $free_chains $next] $clock
      incr next
    }
  }

  # ---------------------------------------------------------------------------
  # Order by location
  # ---------------------------------------------------------------------------
  # The flops of one clock are cut into wedges that open from the middle of
  # their scan pins, one wedge a chain. Each wedge is ordered along a
  # generalized Hilbert curve over a grid in angle and radius, which starts and
  # ends at the pins and finishes one region before it moves to the next, so
  # that the chain crosses a macro rarely.
  set die [$block getDieArea]
  set die_box [list [to_microns [$die xMin]] [to_microns [$die yMin]] \
                 [to_microns [$die xMax]] [to_microns [$die yMax]]]

  set chain_flops [dict create]
  foreach clock $clocks {
    set chains [lsort -integer [dict keys [dict filter $chain_clock value $clock]]]

    # Pin side and centre
    set sum_x 0.0
    set sum_y 0.0
    foreach chain $chains {
      foreach name [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
        lassign [scan_pin_centre $name] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
    }
    set origin_x [expr {$sum_x / (2 * [llength $chains])}]
    set origin_y [expr {$sum_y / (2 * [llength $chains])}]
    lassign $die_box left bottom right top
    set side [lindex [lsort -real -index 1 [list \
      [list south [expr {$origin_y - $bottom}]] [list north [expr {$top - $origin_y}]] \
      [list west [expr {$origin_x - $left}]] [list east [expr {$right - $origin_x}]]]] 0 0]
    # Inward normal and the edge direction of rising angle
    switch $side {
      south { set normal {0 1};  set along {1 0} }
      north { set normal {0 -1}; set along {1 0} }
      west  { set normal {1 0};  set along {0 1} }
      east  { set normal {-1 0}; set along {0 1} }
    }

    set entries {}
    foreach flop [dict get $by_clock $clock] {
      set box [$flop getBBox]
      set dx [expr {[to_microns [$box xMin]] / 2.0 + [to_microns [$box xMax]] / 2.0 - $origin_x}]
      set dy [expr {[to_microns [$box yMin]] / 2.0 + [to_microns [$box yMax]] / 2.0 - $origin_y}]
      set angle [expr {atan2($dx * [lindex $along 0] + $dy * [lindex $along 1],
                             $dx * [lindex $normal 0] + $dy * [lindex $normal 1])}]
      lappend entries [list $angle [expr {hypot($dx, $dy)}] $flop]
    }
    set entries [lsort -real -index 0 $entries]

    # Chains in pin order along the edge, one wedge each
    set by_pin [lsort -real -index 1 [lmap chain $chains {
      lassign [scan_pin_centre "scan_in\[$chain\]"] x y
      list $chain [expr {$x * [lindex $along 0] + $y * [lindex $along 1]}]
    }]]
    set total [llength $entries]
    set wedges [llength $chains]
    set start 0
    for {set wedge 0} {$wedge < $wedges} {incr wedge} {
      set size [expr {$total / $wedges + ($wedge < $total % $wedges ? 1 : 0)}]
      set piece [lrange $entries $start [expr {$start + $size - 1}]]
      incr start $size
      set chain [lindex $by_pin $wedge 0]

      # The curve runs from the low-angle side, so it is reversed when the
      # scan_in pin lies on the high side of scan_out
      set order [scan_wedge_order $piece]
      lassign [scan_pin_centre "scan_in\[$chain\]"] in_x in_y
      lassign [scan_pin_centre "scan_out\[$chain\]"] out_x out_y
      if {$in_x * [lindex $along 0] + $in_y * [lindex $along 1] >
          $out_x * [lindex $along 0] + $out_y * [lindex $along 1]} {
        set order [lreverse $order]
      }

      # No chain ends on a synchronizer's first stage
      set last [expr {[llength $order] - 1}]
      for {set index $last} {$index >= 0} {incr index -1} {
        if {![scan_is_sync_first [lindex $order $index]]} {
          break
        }
      }
      if {$index < 0} {
        error "scan_stitch: chain $chain holds synchronizer first stages only"
      }
      if {$index != $last} {
        set flop [lindex $order $index]
        set order [concat [lreplace $order $index $index] [list $flop]]
      }
      dict set chain_flops $chain $order
    }
  }

  # ---------------------------------------------------------------------------
  # Links
  # ---------------------------------------------------------------------------
  set links 0
  dict for {chain order} $chain_flops {
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    set previous [$in_port getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block [$in_port getName]]
      $in_port connect $previous
    }
    foreach flop $order {
      set scan_in [$flop findITerm SI]
      $scan_in disconnect
      $scan_in connect $previous
      set output [$flop findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block scan_link_[incr links]]
        $output connect $previous
      }
    }

    # Last flop to scan_out
    lassign [dict get $out_open $chain] kind open
    if {$kind eq "port"} {
      $open disconnect
      $open connect $previous
    } else {
      foreach iterm $open {
        $iterm disconnect
        $iterm connect $previous
      }
    }
  }

  # Tie cells are left in place without loads, never deleted, because the
  # resizer keeps the drivers it has seen and crashes on a deleted one. Only a
  # floorplan from before the open SI pins has them.
  foreach inst [$block getInsts] {
    if {[string match scan_tie_* [$inst getName]]} {
      lappend old_ties $inst
    }
  }
  if {[llength $old_ties] > 0} {
    puts "scan_stitch: [llength $old_ties] tie cells of an older floorplan left without loads"
  }

}

# -----------------------------------------------------------------------------
# Chains read back
# -----------------------------------------------------------------------------
# Every chain is walked again from its scan_out port to its scan_in port,
# independently of the order above.
set stitched [dict create]
set faults {}
set record {}
foreach chain $free_chains {
  set clock [dict get $chain_clock $chain]
  lassign [scan_trace [[$block findBTerm "scan_out\[$chain\]"] getNet]] net driver inversions
  set walked {}
  while {$driver ne ""} {
    set flop [$driver getInst]
    if {![string match SDFH* [[$flop getMaster] getName]] || [[$driver getMTerm] getName] ne "QN"} {
      lappend faults "chain $chain reaches [$flop getName], not a scan flop"
      break
    }
    if {[dict exists $stitched [$flop getName]] || [llength $walked] > [llength $flops]} {
      lappend faults "chain $chain meets [$flop getName] twice"
      break
    }
    dict set stitched [$flop getName] $chain
    if {[scan_flop_clock $flop] ne $clock} {
      lappend faults "chain $chain on $clock holds [$flop getName] on [scan_flop_clock $flop]"
    }
    incr inversions
    set walked [linsert $walked 0 $flop]
    set net [[$flop findITerm SI] getNet]
    if {$net eq "NULL"} {
      lappend faults "chain $chain breaks at [$flop getName]/SI, which is open"
      break
    }
    lassign [scan_trace $net] net driver links
    incr inversions $links
  }
  if {[scan_input_port $net] ne "scan_in\[$chain\]"} {
    lappend faults "chain $chain does not start at scan_in\[$chain\]"
  }
  if {[llength $walked] > $chain_limit} {
    lappend faults "chain $chain holds [llength $walked] flops, more than $chain_limit"
  }
  if {[llength $walked] > 0 && [scan_is_sync_first [lindex $walked end]]} {
    lappend faults "chain $chain ends on the synchronizer stage [[lindex $walked end] getName]"
  }
  if {[llength $walked] == 0} {
    lappend faults "chain $chain holds no flop"
    continue
  }
  puts [format "scan_stitch: chain %-3d %-5s %4d flops  first %s  last %s" $chain $clock \
          [llength $walked] [[lindex $walked 0] getName] [[lindex $walked end] getName]]
  lappend record [list $chain $clock [llength $walked] $inversions $walked]
}
set unstitched [expr {[llength $flops] - [dict size $stitched]}]
if {$unstitched > 0} {
  lappend faults "$unstitched scan flops on no chain"
}
if {[llength $faults] > 0} {
  foreach fault $faults {
    puts "scan_stitch: $fault"
  }
  error "scan_stitch: [llength $faults] faults in the chains of $::env(DESIGN_NAME)"
}

# -----------------------------------------------------------------------------
# Chain record
# -----------------------------------------------------------------------------
# Instance names are written as in the Verilog netlist, without the escapes
# of the database.
file mkdir [file dirname $scan_record]
set channel [open $scan_record w]
puts $channel "# scan_chains.txt  Chain order of $::env(DESIGN_NAME), scan_in to scan_out"
puts $channel "# chain index, clock port, flops, inversions, then one flop a line"
foreach entry $record {
  lassign $entry chain clock length inversions walked
  puts $channel "chain $chain $clock $length $inversions"
  foreach flop $walked {
    puts $channel [string map {\\ {}} [$flop getName]]
  }
}
close $channel
puts "scan_stitch: [dict size $stitched] flops on [llength $free_chains] chains, record in $scan_record"
