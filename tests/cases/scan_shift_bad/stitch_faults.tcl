# =============================================================================
# stitch_faults.tcl  Damaged chains that the stitch read-back must reject
# =============================================================================
# Run as make run-LEVEL SCRIPT=tests/cases/scan_shift_bad/stitch_faults.tcl on
# a level stitched into build/scan. Exits 1 unless every damaged copy fails.
source $::env(FLOW_SCRIPTS)/common.tcl

set level $::env(DESIGN_NAME)
set out $::env(PROJECT_DIR)/build/scan/$level
read_db $out/$level.odb
set block [ord::get_db_block]
set scan_record $out/faults/scan_chains.txt
set ::env(SCAN_CHECK_ONLY) 1
set misses 0

# $1 case, $2 pattern the error must hold
proc expect_fault {name pattern} {
  global scan_record misses
  set failed [catch {uplevel #0 {source $::env(FLOW_SCRIPTS)/scan_stitch.tcl}} message]
  if {!$failed} {
    puts "stitch_faults: $name passed the read-back"
    incr misses
  } elseif {![regexp $pattern $message] && ![regexp $pattern [join $::faults \n]]} {
    puts "stitch_faults: $name failed for another reason: $message"
    incr misses
  } else {
    puts "stitch_faults: $name rejected as it must ([lindex $::faults 0])"
  }
}

proc flop_of {name} {
  return [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
}

# Names used here differ from those of the stitch script, which is sourced
# at the top level.

# Chains of the record
set channel [open $out/scan_chains.txt]
set record_chains {}
while {[gets $channel line] >= 0} {
  if {[regexp {^chain (\d+) (\S+)} $line -> chain clock]} {
    lappend record_chains $chain
    dict set record_clocks $chain $clock
  } elseif {![string match #* $line] && $line ne ""} {
    dict lappend record_flops $chain $line
  }
}
close $channel

# Intact
if {[catch {source $::env(FLOW_SCRIPTS)/scan_stitch.tcl} message]} {
  puts "stitch_faults: the intact $level fails the read-back: $message"
  exit 1
}

# Chain over the limit
set ::env(SCAN_CHAIN_LIMIT) [expr {[llength [dict get $record_flops [lindex $record_chains 0]]] - 1}]
expect_fault "limit of $::env(SCAN_CHAIN_LIMIT)" {more than}
unset ::env(SCAN_CHAIN_LIMIT)

# Open SI in the middle of the first chain
set first [lindex $record_chains 0]
set victim [flop_of [lindex [dict get $record_flops $first] 50]]
set pin [$victim findITerm SI]
set saved [$pin getNet]
$pin disconnect
expect_fault "open SI" {breaks at|on no chain}
$pin connect $saved

# Second chain fed from the middle of the first, so that flops repeat
if {[llength $record_chains] > 1} {
  set second [lindex $record_chains 1]
  set victim [flop_of [lindex [dict get $record_flops $second] 10]]
  set pin [$victim findITerm SI]
  set saved [$pin getNet]
  $pin disconnect
  $pin connect [[[flop_of [lindex [dict get $record_flops $first] 10]] findITerm QN] getNet]
  expect_fault "shared link" {twice|on no chain}
  $pin disconnect
  $pin connect $saved
}

# A chain of one clock continued from a flop of another
set other ""
foreach chain $record_chains {
  if {[dict get $record_clocks $chain] ne [dict get $record_clocks $first]} {
    set other $chain
  }
}
if {$other ne ""} {
  set victim [flop_of [lindex [dict get $record_flops $first] 5]]
  set pin [$victim findITerm SI]
  set saved [$pin getNet]
  $pin disconnect
  $pin connect [[[flop_of [lindex [dict get $record_flops $other] 5]] findITerm QN] getNet]
  expect_fault "mixed clocks" {holds .* on }
  $pin disconnect
  $pin connect $saved
}

# A chain cut short to end on a synchronizer's first stage
dict for {end_chain names} $record_flops {
  set stage [lsearch -glob $names {*_sync.first*}]
  if {$stage < 0} {
    continue
  }
  set port [[$block findBTerm "scan_out\[$end_chain\]"] getNet]
  set end_driver ""
  foreach term [$port getITerms] {
    if {[$term isOutputSignal]} {
      set end_driver $term
    }
  }
  set load [[$end_driver getInst] findITerm A]
  set saved [$load getNet]
  $load disconnect
  $load connect [[[flop_of [lindex $names $stage]] findITerm QN] getNet]
  expect_fault "end on [lindex $names $stage]" {synchronizer stage}
  $load disconnect
  $load connect $saved
  break
}

if {$misses > 0} {
  puts "stitch_faults: $misses damaged copies of $level were not rejected"
  exit 1
}
puts "stitch_faults: every damaged copy of $level was rejected, as it must"
