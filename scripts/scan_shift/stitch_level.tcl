# =============================================================================
# stitch_level.tcl  Stitch a globally placed level into build/scan
# =============================================================================
source $::env(FLOW_SCRIPTS)/common.tcl

set level $::env(DESIGN_NAME)
set source_db $::env(LEVEL_OUT)/place/${level}_global.odb
if {[info exists ::env(SCAN_SOURCE_DB)]} {
  set source_db $::env(SCAN_SOURCE_DB)
}
set out $::env(PROJECT_DIR)/build/scan/$level
if {[info exists ::env(SCAN_OUT)]} {
  set out $::env(SCAN_OUT)
}
file mkdir $out

read_db $source_db
puts "stitch_level: $source_db"

set scan_record $out/scan_chains.txt
source $::env(FLOW_SCRIPTS)/scan_stitch.tcl

# Tie cells of an older floorplan
# No timing has run in this session, so they can be deleted here.
set tie_nets {}
foreach tie $old_ties {
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend tie_nets [$iterm getNet]
    }
  }
  odb::dbInst_destroy $tie
}
foreach net $tie_nets {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
puts "stitch_level: [llength $old_ties] unused tie cells deleted"

# Link lengths, Manhattan between pin centres
proc pin_point {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc port_point {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return [list [$box xCenter] [$box yCenter]]
}
proc distance {a b} {
  return [to_microns [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]]
}
foreach entry $record {
  lassign $entry chain clock length inversions walked
  set previous [port_point "scan_in\[$chain\]"]
  set lengths {}
  foreach flop $walked {
    lappend lengths [distance $previous [pin_point [$flop findITerm SI]]]
    set previous [pin_point [$flop findITerm QN]]
  }
  lappend lengths [distance $previous [port_point "scan_out\[$chain\]"]]
  set total [tcl::mathop::+ {*}$lengths]
  set sorted [lsort -real $lengths]
  puts [format "stitch_level: chain %-3d links %4d  total %7.1f um  mean %5.2f  median %5.2f  longest %6.1f  first %6.1f  last %6.1f" \
          $chain [llength $lengths] $total [expr {$total / [llength $lengths]}] \
          [lindex $sorted [expr {[llength $sorted] / 2}]] [lindex $sorted end] \
          [lindex $lengths 0] [lindex $lengths end]]
}

write_db $out/$level.odb
write_verilog $out/$level.v
puts "stitch_level: wrote $out/$level.odb and $out/$level.v"
