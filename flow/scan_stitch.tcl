# Scan chain stitching

proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal]} {
        lappend inputs $pin
      }
    }
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc output_net {block iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create $block "[$inst getName]_scan_[[$iterm getMTerm] getName]"]
    $iterm connect $net
  }
  return $net
}

# Group the scan flops by clock
set scan_in_names {}
set scan_out_names {}
foreach bterm [$block getBTerms] {
  if {[string match scan_in* [$bterm getName]]} {
    lappend scan_in_names [$bterm getName]
  } elseif {[string match scan_out* [$bterm getName]]} {
    lappend scan_out_names [$bterm getName]
  }
}
set scan_in_names [lsort -dictionary $scan_in_names]
set scan_out_names [lsort -dictionary $scan_out_names]
set chain_count [llength $scan_in_names]
set domains [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set root [clock_root [$inst findITerm CLK]]
    if {$root eq ""} {
      error "no clock port found for scan flop [$inst getName]"
    }
    dict lappend domains $root $inst
  }
}

# Share the chains between the clocks
# Each clock gets enough chains to stay under the limit, and the rest go to the larger
# domains so that chains come out about equally long.
set chains_of [dict create]
set used 0
dict for {root flops} $domains {
  dict set chains_of $root [expr {max(1, int(ceil([llength $flops] / double($scan_chain_limit))))}]
  incr used [dict get $chains_of $root]
}
if {$used > $chain_count} {
  error "$used chains needed for the $scan_chain_limit flop limit, $chain_count scan ports"
}
while {$used < $chain_count} {
  set longest ""
  set length 0
  dict for {root flops} $domains {
    set average [expr {[llength $flops] / double([dict get $chains_of $root])}]
    if {$average > $length} {
      set length $average
      set longest $root
    }
  }
  dict incr chains_of $longest
  incr used
}

# Order each domain into U-shaped chains by location
# A domain is cut into strips by x. Each chain runs north up the west half of its strip
# and back south down the east half, so it starts and ends near the scan pins.
proc by_x {a b} {
  return [expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}]
}
proc by_y {a b} {
  return [expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}]
}
set chains {}
dict for {root flops} $domains {
  set count [dict get $chains_of $root]
  set flops [lsort -command by_x $flops]
  set total [llength $flops]
  for {set strip 0} {$strip < $count} {incr strip} {
    set first [expr {$strip * $total / $count}]
    set last [expr {($strip + 1) * $total / $count - 1}]
    set members [lrange $flops $first $last]
    set half [expr {[llength $members] / 2}]
    set west [lsort -command by_y [lrange $members 0 [expr {$half - 1}]]]
    set east [lsort -decreasing -command by_y [lrange $members $half end]]
    lappend chains [list $root [concat $west $east]]
  }
}

# Sort the chains from west to east onto the scan ports
set chains [lsort -command {apply {{a b} {
  expr {[lindex [[lindex $a 1 0] getLocation] 0] - [lindex [[lindex $b 1 0] getLocation] 0]}
}}} $chains]

# Connect each chain
# SDFH has only QN, so every chain inverts at each stage.
set report [open [file join $report_dir scan_chains.rpt] w]
puts $report [format "%-12s %-12s %-10s %6s" chain_in chain_out clock flops]
foreach chain $chains in_name $scan_in_names out_name $scan_out_names {
  lassign $chain root flops
  set scan_in_term [$block findBTerm $in_name]
  set previous [$scan_in_term getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "${in_name}_net"]
    $scan_in_term connect $previous
  }
  foreach flop $flops {
    set shift_in [$flop findITerm SI]
    $shift_in disconnect
    $shift_in connect $previous
    set previous [output_net $block [$flop findITerm QN]]
  }

  # Move the scan output off its tie
  set scan_out_term [$block findBTerm $out_name]
  set old_net [$scan_out_term getNet]
  $scan_out_term disconnect
  $scan_out_term connect $previous
  if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
    set loads 0
    set drivers {}
    foreach pin [$old_net getITerms] {
      if {[$pin isOutputSignal]} {
        lappend drivers [$pin getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0} {
      odb::dbNet_destroy $old_net
      foreach inst $drivers {
        set used_outputs 0
        foreach pin [$inst getITerms] {
          if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
            incr used_outputs
          }
        }
        if {$used_outputs == 0} {
          odb::dbInst_destroy $inst
        }
      }
    }
  }
  puts $report [format "%-12s %-12s %-10s %6d" $in_name $out_name $root [llength $flops]]
}
close $report
puts "Stitched [llength $chains] scan chains, [join [lmap {root flops} $domains {format "%s %d flops" $root [llength $flops]}] {, }]"
