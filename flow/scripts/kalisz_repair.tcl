# =============================================================================
# kalisz_repair.tcl  Repair buffers of the top kept off the L1
# =============================================================================
# Sourced by place.tcl after each repair, ahead of legalization.
#
# The repair puts a net's buffers on its Steiner tree. A net between the
# throttle's corner and the west end of the spine crosses the L1 there, and
# the legalizer moved such buffers to whichever free row lay nearest, often
# the edge band under the L1 (run k13). Their wires then had no way back to
# the spine but round the L1, and the global route overflowed over it. A
# cell that lies over the L1 or its halo therefore moves straight up into
# the spine, or straight down into the edge band under the L1 where more of
# the pins that it joins lie under the L1 than above it (the gate of
# ret_valid, between the L1's return pins and the ports under them, run
# k16).
# Top inputs that meet a cell directly, once (port_inputs.tcl)
if {![info exists ::port_inputs_buffered]} {
  set ::port_inputs_buffered 1
  source $::env(FLOW_SCRIPTS)/port_inputs.tcl
}

set block [ord::get_db_block]
set l1_box [[lindex [insts_of_master l1_cache] 0] getBBox]
set halo [to_dbu $::env(MACRO_HALO)]
set spine_y [expr {[$l1_box yMax] + $halo + [to_dbu [expr {$::env(SPINE_HEIGHT) / 2.0}]]}]
set band_y [expr {[[$block getCoreArea] yMin] + [to_dbu 0.27]}]
set edge [to_dbu 1.0]

# Pins that a cell's nets join under the L1, less those above it
proc side_balance {inst l1_box edge} {
  set balance 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set boxes {}
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        lappend boxes [$other getBBox]
      }
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        lappend boxes [$bpin getBBox]
      }
    }
    foreach box $boxes {
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$y < [$l1_box yMin] + $edge} {
        incr balance
      } elseif {$y > [$l1_box yMax] - $edge} {
        incr balance -1
      }
    }
  }
  return $balance
}

set up 0
set down 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMax] > [$l1_box xMin] - $halo && [$box xMin] < [$l1_box xMax] + $halo &&
      [$box yMax] > [$l1_box yMin] - $halo && [$box yMin] < [$l1_box yMax] + $halo} {
    if {[side_balance $inst $l1_box $edge] > 0} {
      $inst setLocation [$box xMin] $band_y
      incr down
    } else {
      $inst setLocation [$box xMin] $spine_y
      incr up
    }
  }
}
puts "repair hook: $up cells moved from over the L1 to the spine, $down to the edge band under it"
