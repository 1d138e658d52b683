# =============================================================================
# kalisz_place.tcl  The top's throttle moved to the south-east corner
# =============================================================================
# Sourced by place.tcl after global placement.
#
# Left free, the placer spread the throttle's adder network along the spine,
# where its nets were two thirds of those crossing the spine's middle, and
# the global route detoured round the die (run k9). The throttle goes to the
# corner beside the L1 instead. The placer's own regions diverged on this
# design (GPL-0305, GPL-0307), so the move takes two incremental passes of
# the placer: the throttle alone, with every other cell held and the rest of
# the core blocked, then every other cell, with the throttle held.

# Register modules that a net's logic reaches, through combinational cells
proc reached_modules {net} {
  global reached
  set name [$net getName]
  if {[info exists reached($name)]} {
    return $reached($name)
  }
  set reached($name) {}
  set modules {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      lappend modules [$inst getName]
    } elseif {[$master isSequential]} {
      lappend modules [lindex [split [$inst getName] .] 0]
    } else {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend modules {*}[reached_modules [$output getNet]]
        }
      }
    }
  }
  if {[llength [$net getBTerms]] > 0} {
    lappend modules port
  }
  set reached($name) [lsort -unique $modules]
  return $reached($name)
}

# The registers of the throttle, of its register file and of the decay timer
# that the register file sets, and the logic that feeds only those. The register file reads the bucket sums through a wide
# multiplexer; left free, that alone put 257 nets across the spine's middle
# (run k10).
proc throttle_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    if {[$master isSequential]} {
      if {[regexp {^u_(throttle|regs|decay)\.} [$inst getName]]} {
        lappend cells $inst
      }
      continue
    }
    set modules {}
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend modules {*}[reached_modules [$output getNet]]
      }
    }
    set others [lsearch -all -inline -not -regexp [lsort -unique $modules] {^(u_throttle|u_regs|u_decay)$}]
    if {[llength $modules] > 0 && [llength $others] == 0} {
      lappend cells $inst
    }
  }
  return $cells
}

set block [ord::get_db_block]
set core [$block getCoreArea]
set l1 [lindex [insts_of_master l1_cache] 0]
set l1_box [$l1 getBBox]
set halo [to_dbu $::env(MACRO_HALO)]
set band [to_dbu $::env(EDGE_BAND)]

# The corner: east of the L1 and its halo, inside the edge band, as high as
# the L1
set corner [list [expr {[$l1_box xMax] + $halo}] [expr {[$core yMin] + $band}] \
              [expr {[$core xMax] - $band}] [$l1_box yMax]]
lassign $corner corner_x0 corner_y0 corner_x1 corner_y1

set throttle [throttle_cells]
set throttle_names [dict create]
set area 0.0
foreach inst $throttle {
  dict set throttle_names [$inst getName] 1
  set master [$inst getMaster]
  set area [expr {$area + [to_microns [$master getWidth]] * [to_microns [$master getHeight]]}]
}
set corner_area [expr {[to_microns [expr {$corner_x1 - $corner_x0}]] * \
                       [to_microns [expr {$corner_y1 - $corner_y0}]]}]
puts [format "throttle: %d cells, %.1f um2 in a corner of %.1f um2 (%.1f%%)" \
        [llength $throttle] $area $corner_area [expr {100.0 * $area / $corner_area}]]
if {[llength $throttle] == 0} {
  error "no throttle cells found"
}

# Movable standard cells other than the throttle
set others {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $throttle_names [$inst getName]]} {
    lappend others $inst
  }
}

# Pass 1: the throttle alone, inside the corner
# Every other place in the core is blocked, and the placer only spreads and
# shortens from where the throttle's cells start. The placer leaves the
# throttle in a strip along the spine, which is folded into the corner like
# a paper strip, so that cells that were neighbours stay neighbours. Each
# cell's place along the strip and across it goes by its rank, which
# spreads the cells evenly. Mapped onto the corner by scaling each axis
# (run k11), the strip's order was lost and the corner overflowed; folded by
# coordinates (run k17), the cells stayed in dense bands that the placer did
# not spread, and the detailed router stalled there at 19,000 violations.
# Placed from the start in the corner, the placer diverged (GPL-0305).
set inner [to_dbu 1.0]
set fold_width [expr {$corner_x1 - $corner_x0 - 2 * $inner}]
set strip [lsort -integer -index 1 [lmap inst $throttle {list $inst [[$inst getBBox] xMin]}]]
set count [llength $strip]
set folds [expr {max(1, int(ceil(double([lindex $strip end 1] - [lindex $strip 0 1]) / $fold_width)))}]
set fold_height [expr {double($corner_y1 - $corner_y0 - 2 * $inner) / $folds}]
puts [format "throttle: strip of %.1f um folded %d times" \
        [to_microns [expr {[lindex $strip end 1] - [lindex $strip 0 1]}]] $folds]
set members [dict create]
set rank 0
foreach item $strip {
  set along [expr {double($rank) / max(1, $count - 1) * $folds}]
  set fold [expr {min(int($along), $folds - 1)}]
  dict lappend members $fold [list [lindex $item 0] [expr {$along - $fold}]]
  incr rank
}
dict for {fold cells} $members {
  set cells [lsort -integer -index 2 [lmap cell $cells {
    list {*}$cell [[[lindex $cell 0] getBBox] yMin]
  }]]
  set size [llength $cells]
  set rank 0
  foreach cell $cells {
    lassign $cell inst u
    set box [$inst getBBox]
    set across [expr {double($rank) / max(1, $size - 1)}]
    if {$fold % 2} {
      set u [expr {1.0 - $u}]
      set across [expr {1.0 - $across}]
    }
    set x [expr {round($corner_x0 + $inner + $u * ($fold_width - [$box getDX]))}]
    set y [expr {round($corner_y0 + $inner + ($fold + $across) * $fold_height - $across * [$box getDY])}]
    $inst setLocation $x $y
    incr rank
  }
}
foreach inst $others {
  $inst setPlacementStatus FIRM
}
set blockages {}
foreach box [list \
    [list [$core xMin] [$core yMin] $corner_x0 [$core yMax]] \
    [list $corner_x0 $corner_y1 [$core xMax] [$core yMax]] \
    [list $corner_x1 [$core yMin] [$core xMax] $corner_y1] \
    [list $corner_x0 [$core yMin] $corner_x1 $corner_y0]] {
  lappend blockages [odb::dbBlockage_create $block {*}$box]
}
global_placement -incremental -density $::env(THROTTLE_DENSITY) -pad_left 1 -pad_right 1

# Pass 2: every other cell, with the throttle held
foreach blockage $blockages {
  odb::dbBlockage_destroy $blockage
}
foreach inst $others {
  $inst setPlacementStatus PLACED
}
foreach inst $throttle {
  $inst setPlacementStatus FIRM
}
global_placement -incremental -routability_driven \
  -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1
foreach inst $throttle {
  $inst setPlacementStatus PLACED
}

# Every throttle cell must now lie in the corner
set outside 0
foreach inst $throttle {
  set box [$inst getBBox]
  if {[$box xMin] < $corner_x0 || [$box xMax] > $corner_x1 ||
      [$box yMin] < $corner_y0 || [$box yMax] > $corner_y1} {
    incr outside
  }
}
puts "throttle: $outside cells outside the corner"
if {$outside > 0} {
  error "$outside throttle cells outside the corner"
}

# Partition outputs with a long top wire, buffered at their pins
source $::env(FLOW_SCRIPTS)/partition_outputs.tcl
