# =============================================================================
# targets.tcl  Area, cell mix and partition boxes of one level
# =============================================================================
set database $::env(TARGETS_DB)
if {![file readable $database]} {
  error "cannot read $database"
}
# A DEF comes with its LEF files, an odb holds its own libraries
if {[file extension $database] eq ".def"} {
  foreach lef $::env(TARGETS_LEFS) {
    read_lef $lef
  }
  read_def $database
} else {
  read_db $database
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "$database holds no block"
}

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

proc area_of {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

puts "MEASURE design [$block getName]"

# -----------------------------------------------------------------------------
# Areas and cell mix
# -----------------------------------------------------------------------------
# Fill and decap are both CORE SPACER in ASAP7, and neither counts as a cell.
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set cells 0
set slvt 0
set spacers 0
set taps 0
set macros 0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {![$inst isPlaced]} {
    incr unplaced
  }
  if {[$master isBlock]} {
    incr macros
    set macro_area [expr {$macro_area + [area_of $master]}]
  } elseif {$type eq "CORE_WELLTAP" || [string match ENDCAP* $type]} {
    incr taps
    set tap_area [expr {$tap_area + [area_of $master]}]
  } elseif {$type eq "CORE_SPACER" || [string match {DECAP*} [$master getName]] ||
            [string match {FILLER*} [$master getName]]} {
    incr spacers
  } else {
    incr cells
    set cell_area [expr {$cell_area + [area_of $master]}]
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
}
puts [format "MEASURE core_area_um2 %.3f" $core_area]
puts [format "MEASURE cell_area_um2 %.3f" $cell_area]
puts [format "MEASURE tap_area_um2 %.3f" $tap_area]
puts [format "MEASURE macro_area_um2 %.3f" $macro_area]
puts "MEASURE cells $cells"
puts "MEASURE slvt_cells $slvt"
puts "MEASURE spacer_cells $spacers"
puts "MEASURE tap_cells $taps"
puts "MEASURE macros $macros"
puts "MEASURE unplaced $unplaced"

# -----------------------------------------------------------------------------
# Block instances
# -----------------------------------------------------------------------------
# At the top these are the partitions, in a partition the SRAMs.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  puts [format "MEASURE block %s %s %s %.3f %.3f %.3f %.3f" [$inst getName] \
    [$master getName] [$inst getPlacementStatus] [microns [$box xMin]] \
    [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

puts "MEASURE end"
