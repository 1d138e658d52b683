# =============================================================================
# ir_crossings.tcl  Top straps over partition supply pins, with their cuts
# =============================================================================
set database $::env(CROSSINGS_DB)
set out $::env(CROSSINGS_OUT)
if {![file readable $database]} {
  error "cannot read $database"
}
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "$database holds no block"
}

proc microns {value} {
  return [format %.4f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}

# -----------------------------------------------------------------------------
# Orientation
# -----------------------------------------------------------------------------
# A master point goes to the top by the orientation's matrix and then the
# instance origin, and back by the transpose.
proc matrix {orient} {
  return [dict get {
    R0 {1 0 0 1}  R90 {0 -1 1 0}  R180 {-1 0 0 -1}  R270 {0 1 -1 0}
    MY {-1 0 0 1} MX {1 0 0 -1}   MXR90 {0 1 1 0}   MYR90 {0 -1 -1 0}
  } $orient]
}

proc to_top {inst x y} {
  lassign [matrix [$inst getOrient]] a b c d
  lassign [$inst getOrigin] ox oy
  return [list [expr {$a * $x + $b * $y + $ox}] [expr {$c * $x + $d * $y + $oy}]]
}

proc to_local {inst x y} {
  lassign [matrix [$inst getOrient]] a b c d
  lassign [$inst getOrigin] ox oy
  set dx [expr {$x - $ox}]
  set dy [expr {$y - $oy}]
  return [list [expr {$a * $dx + $c * $dy}] [expr {$b * $dx + $d * $dy}]]
}

proc box_to_top {inst x0 y0 x1 y1} {
  lassign [to_top $inst $x0 $y0] u0 v0
  lassign [to_top $inst $x1 $y1] u1 v1
  return [list [expr {min($u0, $u1)}] [expr {min($v0, $v1)}] \
            [expr {max($u0, $u1)}] [expr {max($v0, $v1)}]]
}

proc entries {table key} {
  if {[dict exists $table $key]} {
    return [dict get $table $key]
  }
  return {}
}

proc inside {x y box} {
  lassign $box x0 y0 x1 y1
  return [expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}]
}

# -----------------------------------------------------------------------------
# Straps, vias and pins of each supply net
# -----------------------------------------------------------------------------
set straps [dict create]
set vias [dict create]
set pins [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getBlockVia]
        }
        set cuts [dict create]
        foreach box [$via getBoxes] {
          set layer [$box getTechLayer]
          if {[$layer getType] eq "CUT"} {
            dict incr cuts [$layer getName]
          }
        }
        lassign [$shape getViaXY] x y
        dict for {cut count} $cuts {
          dict lappend vias $name,$cut [list $x $y $count]
        }
      } else {
        set layer [[$shape getTechLayer] getName]
        dict lappend straps $name,$layer \
          [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict lappend pins $name,[[$box getTechLayer] getName] \
          [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

# -----------------------------------------------------------------------------
# Crossings of each partition
# -----------------------------------------------------------------------------
# Every supply pin shape of a partition gets a row for each top strap on the
# layer above its cut layer that overlaps it, and one row with empty strap
# fields when none does, so that an unreached pin is seen by the reader.
set columns {instance master terminal pin pin_layer pin_xmin pin_ymin pin_xmax pin_ymax
             x y local_x local_y strap_layer strap_xmin strap_ymin strap_xmax strap_ymax
             strap_is_pin cut_layer cuts cut_ohms pin_ohms_per_square strap_ohms_per_square}
set rows [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set outline [box_to_top $inst 0 0 [$master getWidth] [$master getHeight]]
  if {$outline ne [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
    error "[$inst getName]: master outline maps to $outline, not to its box"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set mterm [$iterm getMTerm]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "[$inst getName]/[$mterm getName] is on no net"
    }
    set rail [$net getName]
    set index 0
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        set pin_layer [$shape getTechLayer]
        if {[$pin_layer getType] ne "ROUTING"} {
          continue
        }
        set cut_layer [$pin_layer getUpperLayer]
        if {$cut_layer eq "NULL" || [set strap_layer [$cut_layer getUpperLayer]] eq "NULL"} {
          continue
        }
        set pin_box [box_to_top $inst [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        lassign $pin_box px0 py0 px1 py1
        set common [list [$inst getName] [$master getName] [$mterm getName] $index \
                      [$pin_layer getName] [microns [$shape xMin]] [microns [$shape yMin]] \
                      [microns [$shape xMax]] [microns [$shape yMax]]]
        set ohms [list [$cut_layer getName]]
        set met 0
        foreach strap [entries $straps $rail,[$strap_layer getName]] {
          lassign $strap sx0 sy0 sx1 sy1
          set x0 [expr {max($px0, $sx0)}]
          set y0 [expr {max($py0, $sy0)}]
          set x1 [expr {min($px1, $sx1)}]
          set y1 [expr {min($py1, $sy1)}]
          if {$x0 >= $x1 || $y0 >= $y1} {
            continue
          }
          incr met
          set overlap [list $x0 $y0 $x1 $y1]
          set cuts 0
          foreach via [entries $vias $rail,[$cut_layer getName]] {
            lassign $via vx vy count
            if {[inside $vx $vy $overlap]} {
              incr cuts $count
            }
          }
          set is_pin 0
          foreach pin [entries $pins $rail,[$strap_layer getName]] {
            lassign $pin bx0 by0 bx1 by1
            if {$bx0 <= $sx0 && $by0 <= $sy0 && $bx1 >= $sx1 && $by1 >= $sy1} {
              set is_pin 1
            }
          }
          set x [expr {($x0 + $x1) / 2.0}]
          set y [expr {($y0 + $y1) / 2.0}]
          lassign [to_local $inst $x $y] lx ly
          dict lappend rows $rail [concat $common [microns $x] [microns $y] \
            [microns $lx] [microns $ly] [$strap_layer getName] [microns $sx0] [microns $sy0] \
            [microns $sx1] [microns $sy1] $is_pin [$cut_layer getName] $cuts \
            [$cut_layer getResistance] [$pin_layer getResistance] [$strap_layer getResistance]]
        }
        if {$met == 0} {
          dict lappend rows $rail [concat $common {{} {} {} {}} [$strap_layer getName] \
            {{} {} {} {}} 0 [$cut_layer getName] 0 [$cut_layer getResistance] \
            [$pin_layer getResistance] [$strap_layer getResistance]]
        }
        incr index
      }
    }
  }
}

# -----------------------------------------------------------------------------
# One table per rail
# -----------------------------------------------------------------------------
# Each table is written under a temporary name and renamed when complete.
file mkdir $out
dict for {rail lines} $rows {
  set path [file join $out $rail.csv]
  set stream [open $path.partial w]
  puts $stream [join $columns ,]
  foreach line $lines {
    puts $stream [join $line ,]
  }
  close $stream
  file rename -force $path.partial $path
  puts "crossings: [llength $lines] rows in $path"
}
if {[dict size $rows] == 0} {
  error "no partition supply pin in $database"
}
