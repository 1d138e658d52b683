# =============================================================================
# kalisz_clock.tcl  Clean-up of the top's clock tree after the builder
# =============================================================================
# Sourced by cts.tcl once the tree is built, ahead of the detailed placement
# and the repairs. The builder can leave a register on an inner net of the
# tree, beside the leaf buffers that the net feeds, where it takes that
# net's slow edge (run k18: u_decay.decay_tick[1] had 99 ps at TT against
# the specification's clock slew limit of 60 ps). Each such register moves
# to the net of the nearest leaf buffer that the same net feeds.
#
# More changes follow, each below with its reason: the L1 takes its clock
# from the trunk's end, branch buffers whose leaf buffers see slow edges move
# to the middle of those leaves, and the leaves west of the trunk get a
# branch of their own.

set block [ord::get_db_block]

# Nets of the clock trees
# Walked from the clock ports through every buffer, since the nets that
# repair adds to the tree are not marked as clock nets.
proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

proc tree_nets {block ports} {
  set nets {}
  set queue {}
  foreach port $ports {
    lappend queue [[$block findBTerm $port] getNet]
  }
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend queue $out
        }
      }
    }
  }
  return $nets
}
set clock_nets [tree_nets $block {clk pclk}]

proc is_leaf_buffer {inst} {
  return [string match clkbuf_leaf_* [$inst getName]]
}

proc is_register {inst} {
  return [expr {[[$inst getMaster] findMTerm CLK] ne "NULL" && \
                ![string match clkbuf_* [$inst getName]]}]
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] \
               [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc centroid {insts} {
  set sx 0
  set sy 0
  foreach inst $insts {
    lassign [inst_centre $inst] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  return [list [expr {$sx / [llength $insts]}] [expr {$sy / [llength $insts]}]]
}

# -----------------------------------------------------------------------------
# Registers on inner nets
# -----------------------------------------------------------------------------
set moved_registers 0
foreach net $clock_nets {
  set driver [clock_driver $net]
  if {$driver eq "NULL" || [is_leaf_buffer $driver]} continue
  set leaves {}
  set registers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[is_leaf_buffer $inst]} {
      lappend leaves $inst
    } elseif {[is_register $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend registers $iterm
    }
  }
  if {![llength $leaves]} continue
  foreach iterm $registers {
    lassign [inst_centre [$iterm getInst]] x y
    set nearest ""
    foreach leaf $leaves {
      lassign [inst_centre $leaf] lx ly
      set distance [expr {abs($lx - $x) + abs($ly - $y)}]
      if {$nearest eq "" || $distance < $best} {
        set nearest $leaf
        set best $distance
      }
    }
    set leaf_net [[$nearest findITerm Y] getNet]
    $iterm disconnect
    $iterm connect $leaf_net
    puts "kalisz_clock: [[$iterm getInst] getName] from [$net getName] to [$leaf_net getName]"
    incr moved_registers
  }
}

puts "kalisz_clock: $moved_registers registers moved to leaf nets"

# Leaf buffers west of the trunk's end, which get a branch of their own below
set trunk_driver [clock_driver $clock_trunk_end]
lassign [inst_centre $trunk_driver] trunk_x trunk_y
set west_leaves {}
set other_leaves {}
foreach inst [$block getInsts] {
  if {![is_leaf_buffer $inst]} continue
  if {[lindex [inst_centre $inst] 0] < $trunk_x} {
    lappend west_leaves $inst
  } else {
    lappend other_leaves $inst
  }
}

# -----------------------------------------------------------------------------
# Partition clock pins on the trunk's end
# -----------------------------------------------------------------------------
# The builder feeds every partition's clock pin two buffers after the
# trunk's end. The L1's own tree is deeper than a quadrant's, so its port
# registers came out late against the top's (flat timing of run k20 at the
# slow corner: the L1's up to 422 ps, the top's registers' mean 353 ps, 69
# ps over against the 62.5 ps bound). The partitions named here take their
# clock from the trunk's end instead, about two buffers earlier.
set trunk_taps {u_l1}
foreach name $trunk_taps {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "kalisz_clock: no instance $name to tap the trunk's end"
  }
  set pin [$inst findITerm clk]
  $pin disconnect
  $pin connect $clock_trunk_end
}
puts "kalisz_clock: clock pins of $trunk_taps on the trunk's end"

# -----------------------------------------------------------------------------
# Branch buffers far from their leaves
# -----------------------------------------------------------------------------
# The builder leaves some last-level branch buffers next to the level above,
# up to 75 um from the leaf buffers that they drive (run k19 at clock tree
# synthesis: 154 ps slew at those leaf inputs, their registers 44 ps behind
# the mean). Such a buffer, whose leaf buffers see more than 100 ps at the
# slow corner with placement parasitics, moves to the centroid of its
# leaves. Moving every branch buffer so was tried on the tree of run k18
# and widened the registers' spread (arrival standard deviation 21.1 to
# 24.5 ps), so only these move.
set leaf_slew_limit 100.0
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set moved_buffers 0
foreach net $clock_nets {
  set driver [clock_driver $net]
  if {$driver eq "NULL" || [is_leaf_buffer $driver] || \
      ![string match BUF* [[$driver getMaster] getName]]} continue
  set loads {}
  set worst 0.0
  set eligible 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    # Only last-level buffers east of the trunk's end
    if {![is_leaf_buffer $inst] || [lsearch -exact $west_leaves $inst] >= 0} {
      set eligible 0
      break
    }
    lappend loads $inst
    set slew [get_property [get_pins [$inst getName]/A] slew_max]
    set worst [expr {max($worst, $slew)}]
  }
  if {!$eligible || ![llength $loads] || $worst <= $leaf_slew_limit} continue
  lassign [centroid $loads] x y
  set master [$driver getMaster]
  $driver setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  puts [format "kalisz_clock: %s (%.0f ps at its leaves) to the centroid of %d leaves" \
    [$driver getName] $worst [llength $loads]]
  incr moved_buffers
}
puts "kalisz_clock: $moved_buffers branch buffers moved"

# -----------------------------------------------------------------------------
# West branch
# -----------------------------------------------------------------------------
# The register tree grows from the registers' mass in the east corner, so
# the leaves west of the trunk hang on branches that run east from the
# trunk's end and back west along the spine, about twice their distance
# from it (run k19 at clock tree synthesis: those leaves' registers up to
# 56 ps behind the mean arrival of the registers on port paths). They get a
# branch of their own from the trunk's end: repeaters along the spine to
# the middle of the leaves, then a binary tree split at the median
# abscissa, each buffer at the centroid of its leaves. Where the branch is
# ahead, delay buffers at its start bring its registers' mean arrival, at
# the slow corner with placement parasitics, to that of the other
# registers; a branch that is behind is only reported (run k20: 20 ps
# behind, so no delay buffer). Repeaters stood every 40 um at first, which
# gave the branch ten levels to the trunk's six, and flat timing of run k21
# at the slow corner put its registers at 360 to 387 ps against 310 to 350
# ps east of the trunk, 15 ps more than the estimate here had shown. At
# every 80 um the branch loses two levels, and the delay buffers below bring
# it back to the mean. A BUFx12 drives 80 um of M5 well within the clock
# slew limit.
set west_fanout     4
set west_segment    [to_dbu 80.0]
set west_max_delays 8
set buffer_master   [[ord::get_db] findMaster $::env(CTS_BUFFERS)]
set west_index      0

proc west_buffer {feed x y} {
  global block buffer_master west_index
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_west_$west_index]
  set net [odb::dbNet_create $block clknet_west_$west_index]
  incr west_index
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {int($x) - [$buffer_master getWidth] / 2}] \
                      [expr {int($y) - [$buffer_master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# A buffer at the leaves' centroid, fed from feed; it drives the leaves
# themselves or two halves split at the median abscissa.
proc west_tree {leaves feed} {
  global west_fanout
  lassign [centroid $leaves] x y
  set buffer [west_buffer $feed $x $y]
  set out [[$buffer findITerm Y] getNet]
  if {[llength $leaves] <= $west_fanout} {
    foreach leaf $leaves {
      set input [$leaf findITerm A]
      $input disconnect
      $input connect $out
    }
    return
  }
  set sorted [lsort -command {apply {{a b} {
    expr {[lindex [inst_centre $a] 0] - [lindex [inst_centre $b] 0]}}}} $leaves]
  set half [expr {[llength $sorted] / 2}]
  west_tree [lrange $sorted 0 [expr {$half - 1}]] $out
  west_tree [lrange $sorted $half end] $out
}

# Mean clock arrival at the registers of the given leaf buffers
proc leaf_register_arrival {leaves} {
  set sum 0.0
  set count 0
  foreach leaf $leaves {
    foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
      if {[$iterm isOutputSignal]} continue
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
      incr count
    }
  }
  return [expr {$sum / $count}]
}

if {[llength $west_leaves]} {
  # Repeaters from the trunk's end to the middle of the leaves
  lassign [centroid $west_leaves] west_x west_y
  set distance [expr {abs($trunk_x - $west_x) + abs($trunk_y - $west_y)}]
  set steps [expr {int(ceil(double($distance) / $west_segment))}]
  set start [west_buffer $clock_trunk_end $trunk_x $trunk_y]
  set feed [[$start findITerm Y] getNet]
  for {set step 1} {$step < $steps} {incr step} {
    set x [expr {$trunk_x + ($west_x - $trunk_x) * $step / $steps}]
    set y [expr {$trunk_y + ($west_y - $trunk_y) * $step / $steps}]
    set feed [[[west_buffer $feed $x $y] findITerm Y] getNet]
  }
  west_tree $west_leaves $feed

  # Buffers of the old branches that drive nothing now
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [$block getInsts] {
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      set out [[$inst findITerm Y] getNet]
      if {$out eq "NULL" || [llength [$out getITerms]] > 1 || \
          [lsearch -exact $clock_nets $out] < 0} continue
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $out
      incr removed
      set again 1
    }
  }

  # Delay buffers at the branch's start, each between the trunk's end and
  # the branch's first buffer, while one brings the branch nearer the mean
  proc west_lag {} {
    global other_leaves west_leaves
    estimate_parasitics -placement
    return [expr {[leaf_register_arrival $other_leaves] - [leaf_register_arrival $west_leaves]}]
  }
  set_propagated_clock [all_clocks]
  set delays 0
  set lag [west_lag]
  puts [format "kalisz_clock: west branch %.1f ps ahead before delay buffers" $lag]
  while {$lag > 0 && $delays < $west_max_delays} {
    set input [$start findITerm A]
    set delay [west_buffer $clock_trunk_end $trunk_x $trunk_y]
    $input disconnect
    $input connect [[$delay findITerm Y] getNet]
    set start $delay
    set new_lag [west_lag]
    if {$new_lag < 0 && -$new_lag > $lag} {
      # One too many: the branch's first buffer goes back on the trunk's end
      set out [[$delay findITerm Y] getNet]
      foreach iterm [$out getITerms] {
        if {![$iterm isOutputSignal]} {
          set next $iterm
        }
      }
      odb::dbInst_destroy $delay
      odb::dbNet_destroy $out
      $next connect $clock_trunk_end
      set start [$next getInst]
      set lag [west_lag]
      break
    }
    set lag $new_lag
    incr delays
  }
  puts [format "kalisz_clock: west branch %d delay buffers, %.1f ps ahead of the other registers" \
    $delays $lag]
  puts "kalisz_clock: west branch of $west_index buffers for [llength $west_leaves] leaves,\
    $removed unused buffers removed"
}

# -----------------------------------------------------------------------------
# Partition clock pins
# -----------------------------------------------------------------------------
# The builder feeds the quadrants' clock pins from one net in the spine, so
# u_quad1 and u_quad2 beside the trunk are clocked about 26 ps before
# u_quad0 and u_quad3 at the spine's ends. The L1 on the trunk's end came out
# early too. Flat timing of run k21 at the slow corner put the port
# registers of u_quad1 at 326 to 334 ps, of u_quad2 at 320 to 328 ps and of
# u_l1 at 304 to 344 ps, against 348 to 359 ps in u_quad0 and u_quad3 and
# 310 to 387 ps at the top's registers on the same ports, whose middle is
# 348 ps. One buffer of about 22 ps between each of these clock pins and its
# net brings them to that middle.
set pin_delays {u_quad1 1 u_quad2 1 u_l1 1}
set delay_index 0
dict for {name count} $pin_delays {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "kalisz_clock: no instance $name for a clock pin delay"
  }
  set pin [$inst findITerm clk]
  set feed [$pin getNet]
  set pin_box [$pin getBBox]
  for {set step 0} {$step < $count} {incr step} {
    set buffer [odb::dbInst_create $block $buffer_master clkbuf_pin_$delay_index]
    set net [odb::dbNet_create $block clknet_pin_$delay_index]
    incr delay_index
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    # Outside the partition's edge that carries the pin
    lassign [inst_centre $inst] inst_x inst_y
    if {[$pin_box yCenter] < $inst_y} {
      set y [expr {[$pin_box yMin] - [to_dbu 2.0]}]
    } else {
      set y [expr {[$pin_box yMax] + [to_dbu 1.0]}]
    }
    $buffer setLocation [expr {[$pin_box xCenter] - [$buffer_master getWidth] / 2}] $y
    $buffer setPlacementStatus PLACED
    set feed $net
  }
  $pin disconnect
  $pin connect $feed
}
puts "kalisz_clock: clock pin delay buffers $pin_delays"

# -----------------------------------------------------------------------------
# Early port registers
# -----------------------------------------------------------------------------
# The store-completion registers of the fan-out stage (quad_store_reg and
# quad_store_warp; their valid bits are on other leaves) sit on an early
# leaf of the tree. Flat timing of run k26 at the slow corner, on the flow's
# extracted wires, put u_fanout.quad_store_* at 312.7 to 313.0 ps against a
# mean of 351.1 ps, and u_quad3's store registers that they feed at 376.0
# ps: 63.1 ps of boundary skew against the bound of 62.5 ps (run k25: 315.2
# ps, 48.2 ps at the L1). The final quadrant clocks its port registers about
# 10 ps later still. One tree buffer ahead of them brings them towards the
# mean.
source $::env(FLOW_SCRIPTS)/clock_delays.tcl
clock_delays {u_fanout.quad_store_reg* 1 u_fanout.quad_store_warp* 1} late
