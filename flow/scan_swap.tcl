# Scan flop swap

set scan_enable [[$block findBTerm scan_en] getNet]
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^([A-Za-z0-9]+)(_ASAP7_75t_[A-Z]+)$} [[$inst getMaster] getName] -> base suffix]
      && [dict exists $twin_of $base]} {
    lappend flops [list $inst [[ord::get_db] findMaster [dict get $twin_of $base]$suffix]]
  }
}

# Rebuild each flop as its twin under the same name and region
# SI takes the D net until the chains are stitched after placement.
foreach flop $flops {
  lassign $flop inst twin
  set name [$inst getName]
  set nets [dict create]
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      dict set nets $pin $net
    }
  }
  set region [$inst getRegion]
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  if {$region ne "NULL"} {
    $region addInst $scan_flop
  }
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  if {[dict exists $nets D]} {
    [$scan_flop findITerm SI] connect [dict get $nets D]
  }
}
puts "Swapped [llength $flops] flops for scan flops"
