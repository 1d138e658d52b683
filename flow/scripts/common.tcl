# =============================================================================
# common.tcl  Libraries, parasitics and shared procedures
# =============================================================================

proc read_libraries {} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  foreach view [partition_views lef] {
    read_lef $view
  }
  read_timing_libraries
}

# Views of the partitions, for the top level. The hand-off views of a routed
# partition have a Liberty file for each corner; the placed views one.
proc partition_views {extension {corner slow}} {
  set views {}
  if {![info exists ::env(PARTITIONS)]} {
    return $views
  }
  foreach partition $::env(PARTITIONS) {
    set folder [file dirname $::env(LEVEL_OUT)]/$partition
    if {$::env(PARTITION_SOURCE) eq "place"} {
      lappend views $folder/place/$partition.$extension
    } elseif {$extension eq "lib"} {
      lappend views $folder/views/${partition}_$corner.lib
    } else {
      lappend views $folder/views/$partition.$extension
    }
  }
  return $views
}

proc read_timing_libraries {} {
  source $::env(PLATFORM_TCL)
  if {[info exists ::timing_corners]} {
    read_corner_libraries
    return
  }
  if {[info exists ::view_corner]} {
    foreach lib [concat $::env([corner_libraries $::view_corner]) $::env(ADDITIONAL_LIBS)] {
      read_liberty $lib
    }
    return
  }
  foreach lib [concat $::env(LIB_FILES) [partition_views lib]] {
    read_liberty $lib
  }
}

proc corner_libraries {corner} {
  return [dict get {slow WC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES} $corner]
}

# Slow and fast corners, for the stages from the clock tree on. The SRAMs
# have one typical view, which serves both.
proc read_corner_libraries {} {
  define_corners {*}$::timing_corners
  foreach corner $::timing_corners {
    foreach lib [concat $::env([corner_libraries $corner]) $::env(ADDITIONAL_LIBS) \
                   [partition_views lib $corner]] {
      read_liberty -corner $corner $lib
    }
  }
}

proc read_stage_db {stage} {
  read_db $::env(LEVEL_OUT)/$stage/$::env(DESIGN_NAME).odb
  read_timing_libraries
}

proc set_parasitic_model {} {
  source $::env(SET_RC_TCL)
}

proc to_dbu {value} {
  return [ord::microns_to_dbu $value]
}

proc to_microns {value} {
  return [ord::dbu_to_microns $value]
}

# -----------------------------------------------------------------------------
# Object queries
# -----------------------------------------------------------------------------
proc insts_of_master {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  set by_name [dict create]
  foreach inst $found {
    dict set by_name [$inst getName] $inst
  }
  set sorted {}
  foreach name [lsort -dictionary [dict keys $by_name]] {
    lappend sorted [dict get $by_name $name]
  }
  return $sorted
}

# Port names matching any of the patterns, in bus order
proc ports_matching {patterns} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend found $name
        break
      }
    }
  }
  return [lsort -dictionary $found]
}

# -----------------------------------------------------------------------------
# Placement helpers
# -----------------------------------------------------------------------------
# Outline of a core with an equal margin to the die on every side
proc init_outline {core_width core_height margin} {
  set die_width [expr {$core_width + 2 * $margin}]
  set die_height [expr {$core_height + 2 * $margin}]
  initialize_floorplan -site $::env(PLACE_SITE) \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] \
                  [expr {$margin + $core_height}]]
  source $::env(MAKE_TRACKS)
}

# Place a macro with its lower-left corner at (x, y) in core coordinates.
# place_macro moves the macro onto the track grid of its pins, which can push
# it past the core edge, so it steps back by one track until it fits.
proc place_block {inst x y orient} {
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {[to_microns [$core xMin]] + $x}]
  set y [expr {[to_microns [$core yMin]] + $y}]
  set step 0.048
  for {set try 0} {$try < 4} {incr try} {
    $inst setPlacementStatus UNPLACED
    place_macro -macro_name [$inst getName] -location [list $x $y] \
      -orientation $orient
    set box [$inst getBBox]
    if {[$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]} {
      break
    }
    if {[$box xMax] > [$core xMax]} {
      set x [expr {$x - $step}]
    }
    if {[$box yMax] > [$core yMax]} {
      set y [expr {$y - $step}]
    }
  }
  $inst setPlacementStatus FIRM
}

proc master_width {inst} {
  return [to_microns [[$inst getMaster] getWidth]]
}

proc master_height {inst} {
  return [to_microns [[$inst getMaster] getHeight]]
}

# A pin shape runs across the edge: upright on the north and south edges,
# flat on the east and west edges.
proc pin_size {side width length} {
  if {$side in {north south}} {
    return [list $width $length]
  }
  return [list $length $width]
}

# Spread pins in the given order along one side of the die, from offset
# "from" to offset "to" (um, along the side, west to east or south to north).
# Each pin sits on a routing track of its layer.
proc spread_pins {pins side layer from to} {
  if {[llength $pins] == 0} {
    return
  }
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set grid [$block findTrackGrid $tech_layer]
  if {$side in {north south}} {
    set tracks [$grid getGridX]
  } else {
    set tracks [$grid getGridY]
  }
  set origin [lindex $tracks 0]
  set pitch [expr {[lindex $tracks 1] - $origin}]
  set width [to_microns [$tech_layer getWidth]]
  set length [expr {max(4 * $width, 0.2)}]
  set step [expr {($to - $from) / [llength $pins]}]
  set used [dict create]
  set index 0
  foreach pin $pins {
    set target [to_dbu [expr {$from + ($index + 0.5) * $step}]]
    set track [expr {round(double($target - $origin) / $pitch)}]
    while {[dict exists $used $track]} {
      incr track
    }
    dict set used $track 1
    set coordinate [to_microns [expr {$origin + $track * $pitch}]]
    switch $side {
      north { set location [list $coordinate [expr {[to_microns [$die yMax]] - $length / 2}]] }
      south { set location [list $coordinate [expr {[to_microns [$die yMin]] + $length / 2}]] }
      east  { set location [list [expr {[to_microns [$die xMax]] - $length / 2}] $coordinate] }
      west  { set location [list [expr {[to_microns [$die xMin]] + $length / 2}] $coordinate] }
    }
    place_pin -pin_name $pin -layer $layer -location $location \
      -pin_size [pin_size $side $width $length] -force_to_die_boundary
    incr index
  }
}

# -----------------------------------------------------------------------------
# Stage reports
# -----------------------------------------------------------------------------
# Setup at the slow corner and hold at both, cell mix and utilization, written
# to the stage folder as reports and one metrics file for the table of runs.
proc report_stage {stage {extra {}} {tag {}}} {
  set out $::env(LEVEL_OUT)/$stage
  set block [ord::get_db_block]
  report_checks -path_delay max -corner slow -group_path_count 20 \
    -fields {slew cap fanout} -digits 1 > $out/setup$tag.rpt
  report_checks -path_delay min -corner fast -group_path_count 10 -digits 1 > $out/hold$tag.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical$tag.rpt
  report_clock_skew -digits 1 > $out/clock_skew$tag.rpt
  set metrics [dict create level $::env(DESIGN_NAME) stage $stage$tag]
  dict set metrics wns_ns [format %.3f [expr {min(0.0, [sta::worst_slack -max -corner slow]) / 1000.0}]]
  dict set metrics tns_ns [format %.3f [expr {[sta::total_negative_slack -max -corner slow] / 1000.0}]]
  foreach corner $::timing_corners {
    dict set metrics hold_${corner}_ns [format %.3f [expr {[sta::worst_slack -min -corner $corner] / 1000.0}]]
  }

  set cells 0
  set slvt 0
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[to_microns [$master getWidth]] * [to_microns [$master getHeight]]}]
    if {[$master getType] in {CORE_SPACER}} {
      continue
    }
    set used [expr {$used + $area}]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
      continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[to_microns [$core dx]] * [to_microns [$core dy]]}]
  dict set metrics cells $cells
  dict set metrics utilization_pct [format %.1f [expr {100.0 * $used / $core_area}]]
  dict set metrics slvt_pct [format %.1f [expr {100.0 * $slvt / max(1, $cells)}]]
  set metrics [dict merge $metrics $extra]

  set channel [open $out/metrics$tag.txt w]
  dict for {key value} $metrics {
    puts $channel "$key $value"
  }
  close $channel
  puts "$stage metrics: $metrics"
}

# Routed database, DEF, netlist and SPEF of a stage, with the extracted
# wires loaded at both corners for its reports and its layout picture
proc write_routed {stage} {
  set out $::env(LEVEL_OUT)/$stage
  write_db $out/$::env(DESIGN_NAME).odb
  write_def $out/$::env(DESIGN_NAME).def
  write_verilog $out/$::env(DESIGN_NAME).v
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $out/$::env(DESIGN_NAME).spef
  foreach corner $::timing_corners {
    read_spef -corner $corner $out/$::env(DESIGN_NAME).spef
  }
  save_image -width 800 \
    -display_option {Instances/Physical/* false} \
    -display_option {Misc/Instances/Names false} \
    $out/$::env(DESIGN_NAME)_routed.png
}

# Violations left in a detailed router report
proc router_violations {report} {
  set channel [open $report]
  set violations [regexp -all {violation type} [read $channel]]
  close $channel
  return $violations
}
