# =============================================================================
# scan_swap.tcl  Replace plain flops by SDFHx1 scan flops
# =============================================================================
set block [ord::get_db_block]
set db [ord::get_db]

# Scan enable net
set scan_en_port [$block findBTerm scan_en]
set scan_en_net [$scan_en_port getNet]
if {$scan_en_net eq "NULL"} {
  set scan_en_net [odb::dbNet_create $block scan_en]
  $scan_en_port connect $scan_en_net
}

# Flop swap
# SI is left open, since the chains are stitched by location after global
# placement.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx[0-9]_ASAP7_75t_(\w+)$} $master_name -> vt]} {
    continue
  }
  set name [$inst getName]
  set nets [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_en_net
  incr swapped
}
puts "scan_swap: $swapped flops replaced by SDFHx1"

# Scan outputs
# The RTL drives the scan_out of every chain of this level low, through a
# buffer and a tie cell. The tie is removed here, before any timing is run,
# because the resizer keeps the drivers it has seen and crashes on a deleted
# one. The buffer input stays open until the chain's last flop drives it.
set cleared 0
foreach name [ports_matching scan_out*] {
  set net [[$block findBTerm $name] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match TIE* $master_name]} {
      odb::dbInst_destroy $inst
      if {[llength [$net getBTerms]] == 0} {
        foreach iterm [$net getITerms] {
          $iterm disconnect
        }
        odb::dbNet_destroy $net
      }
      incr cleared
      break
    }
    if {![string match BUF* $master_name]} {
      break
    }
    set net [[$inst findITerm A] getNet]
  }
}
puts "scan_swap: $cleared scan_out ties removed"

# Flops left without scan (reset synchronizers at the top)
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match DFF* $master_name] || [string match ASYNC* $master_name]} {
    puts "scan_swap: [$inst getName] ($master_name) left without scan"
  }
}
