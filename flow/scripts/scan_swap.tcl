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

# Scan-in ties
# Chains are stitched after placement. Until then each SI is tied low, at
# most 16 to one tie cell, so that the tie nets keep a sane slew.
lassign $::env(TIELO_CELL_AND_PORT) tie_cell tie_pin
set tie_master [$db findMaster $tie_cell]
set tie_loads 16
set tie_net NULL

# Flop swap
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
  if {$swapped % $tie_loads == 0} {
    set tie [odb::dbInst_create $block $tie_master scan_tie_[expr {$swapped / $tie_loads}]]
    set tie_net [odb::dbNet_create $block [$tie getName]]
    [$tie findITerm $tie_pin] connect $tie_net
  }
  [$scan_flop findITerm SI] connect $tie_net
  incr swapped
}
puts "scan_swap: $swapped flops replaced by SDFHx1"

# Flops left without scan (reset synchronizers at the top)
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match DFF* $master_name] || [string match ASYNC* $master_name]} {
    puts "scan_swap: [$inst getName] ($master_name) left without scan"
  }
}
