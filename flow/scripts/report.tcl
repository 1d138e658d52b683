# =============================================================================
# report.tcl  Placed timing, area and integrity reports
# =============================================================================
set out $::env(LEVEL_OUT)/place
set block [ord::get_db_block]
set problems {}

# -----------------------------------------------------------------------------
# Timing at the slow corner
# -----------------------------------------------------------------------------
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} \
  -digits 1 > $out/setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $out/hold_ideal.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $out/electrical.rpt
set wns [expr {min(0.0, [sta::worst_slack -max]) / 1000.0}]
set tns [expr {[sta::total_negative_slack -max] / 1000.0}]
set hold [expr {[sta::worst_slack -min] / 1000.0}]

# Issue select path
set select_slack ""
if {[info exists ::env(SELECT_PATH_FROM)]} {
  set select_from [get_cells $::env(SELECT_PATH_FROM)]
  report_checks -path_delay max -from $select_from -fields {fanout} -digits 1 \
    > $out/select.rpt
  set select_path [find_timing_paths -path_delay max -from $select_from]
  set select_slack [expr {[get_property $select_path slack] / 1000.0}]
}

# Constraint coverage
# check_setup lists unconstrained endpoints and unclocked registers, one a line
# after a header, so any line that names an object is a fault.
utl::redirectFileBegin $out/check_setup.rpt
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock \
  -loops -generated_clocks
utl::redirectFileEnd
set unconstrained 0
set channel [open $out/check_setup.rpt]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^\s+\S} $line]} {
    incr unconstrained
  }
}
close $channel
if {$unconstrained > 0} {
  lappend problems "$unconstrained unconstrained or unclocked items (check_setup.rpt)"
}

# Constraints that matched nothing, counted from the stage log
set unmatched 0
if {[info exists ::sdc_log]} {
  set unmatched [regexp -all {STA-03(49|5[0-9]|6[0-9])[^\n]*not found} $::sdc_log]
}
if {$unmatched > 0} {
  lappend problems "$unmatched SDC objects not found"
}

# -----------------------------------------------------------------------------
# Supplies and macros
# -----------------------------------------------------------------------------
set floating_supply 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      incr floating_supply
    }
  }
}
if {$floating_supply > 0} {
  lappend problems "$floating_supply unconnected supply pins"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend problems "power grid $net: $message"
  }
}

set core [$block getCoreArea]
set macros [insts_of_master fake*]
foreach macro $macros {
  set box [$macro getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "macro [$macro getName] outside the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[string compare [$macro getName] [$other getName]] < 0 &&
        [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend problems "macros [$macro getName] and [$other getName] overlap"
    }
  }
}

# -----------------------------------------------------------------------------
# Area and cell mix
# -----------------------------------------------------------------------------
set cells 0
set slvt 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[to_microns [$master getWidth]] * [to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
}
set core_area [expr {[to_microns [$core dx]] * [to_microns [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
set slvt_share [expr {100.0 * $slvt / max(1, $cells)}]
if {$slvt_share > 32.0} {
  lappend problems [format "SLVT share %.1f%% over 32%%" $slvt_share]
}
report_cell_usage -file $out/cell_usage.rpt

# -----------------------------------------------------------------------------
# Congestion estimate
# -----------------------------------------------------------------------------
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
# The ideal clock net is left out, and the router stops after 20 rounds of
# rerouting, since the figure only has to show where overflow lies.
utl::teeStringBegin
global_route -allow_congestion -verbose -congestion_iterations 20 \
  -skip_large_fanout_nets 1000 -congestion_report_file $out/congestion.rpt
set route_log [utl::teeStringEnd]
set overflow ""
if {![regexp -line {^Total\s.*\s(\d+)\s*$} $route_log -> overflow]} {
  lappend problems "no overflow figure in the global route output"
}

# -----------------------------------------------------------------------------
# Metrics for the table of runs
# -----------------------------------------------------------------------------
set channel [open $out/metrics.txt w]
puts $channel "level $::env(DESIGN_NAME)"
puts $channel "stage place"
puts $channel [format "wns_ns %.3f" $wns]
puts $channel [format "tns_ns %.3f" $tns]
puts $channel [format "hold_ideal_ns %.3f" $hold]
puts $channel "overflow $overflow"
puts $channel [format "cell_area_um2 %.1f" $cell_area]
puts $channel [format "core_area_um2 %.1f" $core_area]
puts $channel [format "utilization_pct %.1f" $utilization]
puts $channel "cells $cells"
if {$select_slack ne ""} {
  puts $channel [format "select_slack_ns %.3f" $select_slack]
}
puts $channel [format "slvt_pct %.1f" $slvt_share]
close $channel
puts [format "wns %.3f ns, tns %.3f ns, %d cells, %.1f%% utilization, %.1f%% SLVT, overflow %s" \
  $wns $tns $cells $utilization $slvt_share $overflow]

foreach problem $problems {
  puts "FLOW FAIL: $problem"
}
if {[llength $problems] > 0} {
  error "[llength $problems] integrity problems after placement"
}
