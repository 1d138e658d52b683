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
estimate_parasitics -placement
write_db $::env(LEVEL_OUT)/place/$::env(DESIGN_NAME)_global.odb

# Scan-in ties by location
# The swap tied the SI pins in netlist order, which can spread one tie net
# over the whole block. Each tie now takes 16 neighbouring flops in a sweep
# along 5 um bands and moves to their middle.
set block [ord::get_db_block]
set ties {}
foreach inst [$block getInsts] {
  if {[string match scan_tie_* [$inst getName]]} {
    lappend ties [$inst getName]
  }
}
set ties [lsort -dictionary $ties]
set band [to_dbu 5.0]
set tied {}
foreach inst [$block getInsts] {
  set scan_in [$inst findITerm SI]
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL" ||
      ![string match scan_tie_* [[$scan_in getNet] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set row [expr {$y / $band}]
  if {$row % 2} {
    set x [expr {-$x}]
  }
  lappend tied [list $row $x $inst]
}
set tied [lsort -integer -index 0 [lsort -integer -index 1 $tied]]
set index 0
foreach entry $tied {
  set tie [$block findInst [lindex $ties [expr {$index / 16}]]]
  set scan_in [[lindex $entry 2] findITerm SI]
  $scan_in disconnect
  $scan_in connect [$block findNet [$tie getName]]
  incr index
}
foreach name $ties {
  set tie [$block findInst $name]
  set sum_x 0
  set sum_y 0
  set loads 0
  foreach iterm [[$block findNet $name] getITerms] {
    if {[$iterm getInst] ne $tie} {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr loads
    }
  }
  if {$loads > 0} {
    $tie setLocation [expr {$sum_x / $loads}] [expr {$sum_y / $loads}]
  }
}

# Port buffers at their pins
# The placer pulls a port buffer towards its loads and leaves the weak
# outside driver on the long wire, so each buffer moves back to its pin and
# the legalizer finds it a site in the edge rows.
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
detailed_placement
estimate_parasitics -placement

# Setup repair
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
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
