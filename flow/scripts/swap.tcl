# =============================================================================
# swap.tcl  Base top's routed database under new partition views
# =============================================================================
# The final revision's top is the base top with the final quadrant's views.
# Outline and pins of the quadrant are unchanged, so the base top's routed
# database stands as this revision's route stage, timed with the new
# Liberty, and the repair stages that follow fix what moved.
#
# A database keeps the abstract that it was built with. Each partition's
# abstract is therefore read again as a library of its own, every instance
# of the partition takes the new master, and the old master goes. The
# wires, their guides and the instances' places stay as routed (run f3 read
# the layout from DEF instead, which has no guides, and its repair did not
# converge). A clock ECO may follow (ECO_CLOCK_DELAYS).
source $::env(FLOW_SCRIPTS)/common.tcl

set ::timing_corners {slow fast}
set ::clock_tree_built 1
read_db $::env(ECO_BASE)

set db [ord::get_db]
set block [ord::get_db_block]
foreach lef [partition_views lef] {
  set name [file rootname [file tail $lef]]
  set old_libs [$db getLibs]
  # The reader names a library after its file and skips a name that the
  # database holds, so the abstract is read from a copy named by revision.
  set copy $::env(LEVEL_OUT)/route/${name}_$::env(REVISION).lef
  file copy -force $lef $copy
  read_lef $copy
  set new_lib ""
  foreach lib [$db getLibs] {
    if {$lib ni $old_libs} {
      set new_lib $lib
    }
  }
  foreach lib $old_libs {
    if {[$lib findMaster $name] ne "NULL"} {
      set old [$lib findMaster $name]
    }
  }
  if {$new_lib eq "" || ![info exists old]} {
    error "swap: no new library or no old master for $name"
  }
  set new [$new_lib findMaster $name]
  # The pins must agree in name and shape, or the routed wires no longer
  # meet them.
  foreach mterm [$old getMTerms] {
    set other [$new findMTerm [$mterm getName]]
    if {$other eq "NULL"} {
      error "swap: pin [$mterm getName] of $name is missing from $lef"
    }
    set old_boxes {}
    set new_boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend old_boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    foreach mpin [$other getMPins] {
      foreach box [$mpin getGeometry] {
        lappend new_boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if {[lsort $old_boxes] ne [lsort $new_boxes]} {
      error "swap: pin [$mterm getName] of $name moved in $lef"
    }
  }
  if {[llength [$old getMTerms]] != [llength [$new getMTerms]] ||
      [$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]} {
    error "swap: $name changed its pin count or size in $lef"
  }
  set swapped 0
  foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $old} {
      if {![$inst swapMaster $new]} {
        error "swap: [$inst getName] did not take the new $name"
      }
      incr swapped
    }
  }
  odb::dbMaster_destroy $old
  unset old
  puts "swap: $swapped instances of $name take the abstract of $lef"
}

# Clock ECO
# Delay buffers ahead of chosen registers (clock_delays.tcl), placed with
# every other cell locked, and the nets that they split routed again; the
# repair stage that follows times and repairs what they moved.
if {[info exists ::env(ECO_CLOCK_DELAYS)] && $::env(ECO_CLOCK_DELAYS) ne ""} {
  set nets_before [dict create]
  foreach net [$block getNets] {
    dict set nets_before [$net getName] [lsort [lmap iterm [$net getITerms] {
      list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
  }
  set placements [dict create]
  foreach inst [$block getInsts] {
    dict set placements [$inst getName] [$inst getPlacementStatus]
  }
  remove_fillers
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    $::env(ROUTING_ADJUSTMENT)
  global_route -start_incremental
  source $::env(FLOW_SCRIPTS)/clock_delays.tcl
  clock_delays $::env(ECO_CLOCK_DELAYS) eco
  foreach inst [$block getInsts] {
    if {[dict exists $placements [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  dict for {name status} $placements {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      $inst setPlacementStatus $status
    }
  }
  check_placement -verbose
  set touched 0
  foreach net [$block getNets] {
    set pins [lsort [lmap iterm [$net getITerms] {
      list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
    if {[dict exists $nets_before [$net getName]] && [dict get $nets_before [$net getName]] eq $pins} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr touched
  }
  puts "swap: clock ECO touched $touched nets"
  global_route -end_incremental -congestion_report_file $::env(LEVEL_OUT)/route/clock_eco_congestion.rpt
  detailed_route -output_drc $::env(LEVEL_OUT)/route/clock_eco_drc.rpt -verbose 1
  filler_placement $::env(FILL_CELLS)
  check_placement -verbose
  global_connect
}

read_timing_libraries
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
write_routed route
report_stage route
