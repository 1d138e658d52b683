# =============================================================================
# place.tcl  Global placement, repair and detailed placement
# =============================================================================
source $::env(FLOW_SCRIPTS)/common.tcl

read_stage_db floorplan
utl::teeStringBegin
read_sdc $::env(SDC_FILE)
set sdc_log [utl::teeStringEnd]
set_parasitic_model
set_dont_use $::env(DONT_USE_CELLS)

# Port buffers
buffer_ports

# Global placement
global_placement -timing_driven -routability_driven \
  -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1
# A level's own step after global placement
if {[info exists ::env(PLACE_HOOK)]} {
  source $::env(FLOW_SCRIPTS)/$::env(PLACE_HOOK)
}
estimate_parasitics -placement
write_db $::env(LEVEL_OUT)/place/$::env(DESIGN_NAME)_global.odb

# Scan chains by location
source $::env(FLOW_SCRIPTS)/scan_stitch.tcl

# Port buffers at their pins
# The placer pulls a port buffer towards its loads and leaves the weak
# outside driver on the long wire, so each buffer moves back to its pin and
# the legalizer finds it a site in the edge rows.
set block [ord::get_db_block]
set core [$block getCoreArea]
set inset [to_dbu 1.0]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$bterm getBPins]] == 0} {
    continue
  }
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {min(max([$pin xCenter], [$core xMin] + $inset), [$core xMax] - $inset)}]
  set y [expr {min(max([$pin yCenter], [$core yMin] + $inset), [$core yMax] - $inset)}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match {input[0-9]*} [$inst getName]] || [string match {output[0-9]*} [$inst getName]]} {
      $inst setLocation $x $y
    }
  }
}
estimate_parasitics -placement

# Electrical repair
repair_design
if {[info exists ::env(REPAIR_HOOK)]} {
  source $::env(FLOW_SCRIPTS)/$::env(REPAIR_HOOK)
}
detailed_placement
estimate_parasitics -placement

# Setup repair
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
if {[info exists ::env(REPAIR_HOOK)]} {
  source $::env(FLOW_SCRIPTS)/$::env(REPAIR_HOOK)
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
global_connect

write_db $::env(LEVEL_OUT)/place/$::env(DESIGN_NAME).odb
write_verilog $::env(LEVEL_OUT)/place/$::env(DESIGN_NAME).v

source $::env(FLOW_SCRIPTS)/report.tcl
source $::env(FLOW_SCRIPTS)/image.tcl
if {$::env(DESIGN_NAME) ne "kalisz"} {
  source $::env(FLOW_SCRIPTS)/abstract.tcl
}
