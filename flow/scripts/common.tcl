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

# Placed views of the partitions, for the top level
proc partition_views {extension} {
  set views {}
  if {[info exists ::env(PARTITIONS)]} {
    foreach partition $::env(PARTITIONS) {
      lappend views [file dirname $::env(LEVEL_OUT)]/$partition/place/$partition.$extension
    }
  }
  return $views
}

proc read_timing_libraries {} {
  source $::env(PLATFORM_TCL)
  foreach lib [concat $::env(LIB_FILES) [partition_views lib]] {
    read_liberty $lib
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
      -pin_size [list $width $length] -force_to_die_boundary
    incr index
  }
}
