# =============================================================================
# clock_delays.tcl  Delay buffers ahead of chosen registers on the clock tree
# =============================================================================
# clock_delays PAIRS PREFIX takes a list of pairs: a pattern of register
# instance names and a number of buffers. On each clock leaf net that feeds
# registers of the pattern, those registers move to a new net behind that
# many tree buffers in series (named clkbuf_PREFIX_N), placed at their
# centroid for the legalizer; the leaf net's other registers stay. The top's
# clock stage (kalisz_clock.tcl) uses it before its repairs, and the final
# top's clock ECO (swap.tcl) on the routed database. Each caller gives its
# pairs' reasons.
proc clock_delays {pairs prefix} {
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster $::env(CTS_BUFFERS)]
  if {$buffer_master eq "NULL"} {
    error "clock_delays: no master $::env(CTS_BUFFERS)"
  }
  set index 0
  set delayed 0
  foreach {pattern count} $pairs {
    set groups [dict create]
    foreach inst [$block getInsts] {
      if {![string match $pattern [$inst getName]]} continue
      set clock_pin [$inst findITerm CLK]
      if {$clock_pin eq "NULL"} {
        error "clock_delays: [$inst getName] matches $pattern but has no CLK pin"
      }
      dict lappend groups [[$clock_pin getNet] getName] $clock_pin
    }
    if {[dict size $groups] == 0} {
      error "clock_delays: no register matches $pattern"
    }
    dict for {net_name pins} $groups {
      set sx 0
      set sy 0
      foreach pin $pins {
        set box [[$pin getInst] getBBox]
        incr sx [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sy [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      set x [expr {$sx / [llength $pins] - [$buffer_master getWidth] / 2}]
      set y [expr {$sy / [llength $pins] - [$buffer_master getHeight] / 2}]
      set feed [$block findNet $net_name]
      for {set step 0} {$step < $count} {incr step} {
        set buffer [odb::dbInst_create $block $buffer_master clkbuf_${prefix}_$index]
        set net [odb::dbNet_create $block clknet_${prefix}_$index]
        if {$buffer eq "NULL" || $net eq "NULL"} {
          error "clock_delays: clkbuf_${prefix}_$index or its net exists already"
        }
        incr index
        $net setSigType CLOCK
        [$buffer findITerm A] connect $feed
        [$buffer findITerm Y] connect $net
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set feed $net
      }
      foreach pin $pins {
        $pin disconnect
        $pin connect $feed
      }
      puts [format "clock_delays: %d registers of %s on %s behind %d buffers" \
              [llength $pins] $pattern $net_name $count]
      incr delayed [llength $pins]
    }
  }
  global_connect
  puts "clock_delays: $index buffers added, $delayed registers delayed"
}
