# =============================================================================
# base_plan.tcl  Outline, macros and pins from the base floorplan
# =============================================================================
# The final revision keeps the base revision's outline, pins and macros, so
# they are copied from the base's floorplan database rather than planned
# again. The grid is then built on them by the same script as the base's.
set base_db [odb::dbDatabase_create]
odb::read_db $base_db $::env(FLOORPLAN_BASE)
set base [[$base_db getChip] getBlock]
set block [ord::get_db_block]

# Outline
set die [$base getDieArea]
set core [$base getCoreArea]
initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 [to_microns [$die xMax]] [to_microns [$die yMax]]] \
  -core_area [list [to_microns [$core xMin]] [to_microns [$core yMin]] \
                [to_microns [$core xMax]] [to_microns [$core yMax]]]
source $::env(MAKE_TRACKS)

# Macros
set macros 0
foreach base_inst [$base getInsts] {
  if {![[$base_inst getMaster] isBlock]} continue
  set inst [$block findInst [$base_inst getName]]
  if {$inst eq "NULL"} {
    error "base_plan: macro [$base_inst getName] of the base is not in the netlist"
  }
  $inst setOrient [$base_inst getOrient]
  $inst setLocation {*}[$base_inst getLocation]
  $inst setPlacementStatus FIRM
  incr macros
}

# Pins
# Every signal port of the base keeps its layer and shape. A port that the
# base lacks, or one of the base that the netlist lacks, stops the
# floorplan. The supply pins come from the grid.
set tech [ord::get_db_tech]
set pins 0
foreach base_term [$base getBTerms] {
  if {[$base_term getSigType] in {POWER GROUND}} continue
  set term [$block findBTerm [$base_term getName]]
  if {$term eq "NULL"} {
    error "base_plan: port [$base_term getName] of the base is not in the netlist"
  }
  foreach base_pin [$base_term getBPins] {
    set pin [odb::dbBPin_create $term]
    foreach box [$base_pin getBoxes] {
      set layer [$tech findLayer [[$box getTechLayer] getName]]
      odb::dbBox_create $pin $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
    $pin setPlacementStatus [$base_pin getPlacementStatus]
    incr pins
  }
}
foreach term [$block getBTerms] {
  if {[$base findBTerm [$term getName]] eq "NULL"} {
    error "base_plan: port [$term getName] is not in the base"
  }
}
puts "base_plan: outline, $macros macros and $pins pins from $::env(FLOORPLAN_BASE)"
