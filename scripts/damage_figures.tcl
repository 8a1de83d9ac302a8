# Damage a layout to match a moved floorplan or scan setting

# The negative tests of the floorplan and abstract checks use these copies to stand for a
# layout rebuilt after a setting moved away from the specification's figure. Each copy
# keeps to the moved setting, so a check that takes its target from the setting passes it.
source [file join [file dirname [info script]] .. flow settings.tcl]
set input $::env(DAMAGE_INPUT)
set output $::env(DAMAGE_OUTPUT)
set damage $::env(DAMAGE_KIND)

# Read the layout, a database or a DEF
if {[file extension $input] eq ".odb"} {
  read_db $input
} else {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  read_def $input
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]

# Next flops or scan-out ports of a chain, through buffers and inverters
proc next_in_chain {net} {
  set found {}
  set queue [list [list $net {}]]
  set visited [dict create]
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item current first
    if {[dict exists $visited [$current getName]]} {
      continue
    }
    dict set visited [$current getName] 1
    foreach bterm [$current getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port $bterm [expr {$first eq "" ? $bterm : $first}]]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[string match SDFH* $master_name] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst [expr {$first eq "" ? $iterm : $first}]]
      } elseif {[regexp {^(BUF|INV|HB)} $master_name]} {
        foreach pin [$inst getITerms] {
          if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
            lappend queue [list [$pin getNet] [expr {$first eq "" ? $iterm : $first}]]
          }
        }
      }
    }
  }
  return $found
}

# Clock port at the root of a clock pin, through buffers, inverters and clock gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      set inputs [lmap pin [$inst getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
      if {[llength $inputs] != 1} {
        return ""
      }
      set net [[lindex $inputs 0] getNet]
    }
  }
  return ""
}

# Flops of the chain from one scan-in port, and the link from its last flop to its scan-out
proc walk_chain {port} {
  global block
  set net [[$block findBTerm $port] getNet]
  set flops {}
  while {1} {
    set next [next_in_chain $net]
    if {[llength $next] != 1} {
      error "chain of $port forks or stops after [llength $flops] flops"
    }
    lassign [lindex $next 0] kind object link
    if {$kind eq "port"} {
      return [list $flops $net $link]
    }
    lappend flops $object
    set net [[$object findITerm QN] getNet]
  }
}

switch $damage {
  track_step {
    # Move the full-height blockages of the reserved layer to every DAMAGE_STEP-th track
    set step $::env(DAMAGE_STEP)
    set reserved [$tech findLayer $reserved_layer]
    set half_width [expr {[$reserved getWidth] / 2}]
    set keepout [expr {$half_width + [$reserved getSpacing]}]
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[$box getTechLayer] eq $reserved && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
        odb::dbObstruction_destroy $obstruction
      }
    }
    set tracks {}
    set index 0
    foreach x [[$block findTrackGrid $reserved] getGridX] {
      if {$index % $step == 0} {
        odb::dbObstruction_create $block $reserved [expr {$x - $half_width}] [$die yMin] \
          [expr {$x + $half_width}] [$die yMax]
        lappend tracks $x
      }
      incr index
    }
    puts "Blocked [llength $tracks] $reserved_layer tracks, every $step"

    # Unroute the signal nets with a shape on or beside a track that is now reserved
    set first [lindex $tracks 0]
    set period [expr {$step * [$reserved getPitchX]}]
    proc on_track {x0 x1} {
      global first period keepout
      set nearest [expr {$first + round(double(($x0 + $x1) / 2 - $first) / $period) * $period}]
      foreach track [list [expr {$nearest - $period}] $nearest [expr {$nearest + $period}]] {
        if {$x0 < $track + $keepout && $x1 > $track - $keepout} {
          return 1
        }
      }
      return 0
    }
    set unrouted 0
    foreach net [$block getNets] {
      set wire [$net getWire]
      if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {![info exists iterator]} {
        set shape [odb::dbShape]
        set iterator [odb::dbWireShapeItr]
      }
      set hit 0
      $iterator begin $wire
      while {!$hit && [$iterator next $shape]} {
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set origin_x [lindex [$shape getViaXY] 0]
          foreach box [$via getBoxes] {
            if {[$box getTechLayer] eq $reserved
                && [on_track [expr {$origin_x + [$box xMin]}] [expr {$origin_x + [$box xMax]}]]} {
              set hit 1
            }
          }
        } elseif {[$shape getTechLayer] eq $reserved && [on_track [$shape xMin] [$shape xMax]]} {
          set hit 1
        }
      }
      if {$hit} {
        odb::dbWire_destroy $wire
        incr unrouted
      }
    }
    puts "Unrouted $unrouted signal nets on or beside the new reserved tracks"

    # Remove the supply shapes on or beside them, where a rebuilt grid would have none
    set removed 0
    foreach net [$block getNets] {
      foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
          set hit 0
          if {[$wire isVia]} {
            set via [$wire getBlockVia]
            if {$via eq "NULL"} {
              set via [$wire getTechVia]
            }
            set centre [expr {([$wire xMin] + [$wire xMax]) / 2}]
            foreach box [$via getBoxes] {
              if {[$box getTechLayer] eq $reserved
                  && [on_track [expr {$centre + [$box xMin]}] [expr {$centre + [$box xMax]}]]} {
                set hit 1
              }
            }
          } elseif {[$wire getTechLayer] eq $reserved && [on_track [$wire xMin] [$wire xMax]]} {
            set hit 1
          }
          if {$hit} {
            odb::dbSBox_destroy $wire
            incr removed
          }
        }
      }
    }
    puts "Removed $removed supply shapes on or beside the new reserved tracks"
  }
  chain_join {
    # Join the two longest chains of one clock into one, and leave the second scan-in
    # port wired straight to the first chain's scan-out
    set chains {}
    foreach bterm [$block getBTerms] {
      if {[string match scan_in* [$bterm getName]]} {
        lassign [walk_chain [$bterm getName]] flops net link
        lappend chains [list [$bterm getName] $flops $net $link]
      }
    }
    set chains [lsort -decreasing -command {apply {{a b} {
      expr {[llength [lindex $a 1]] - [llength [lindex $b 1]]}}}} $chains]
    set roots [dict create]
    foreach chain $chains {
      dict lappend roots [clock_root [[lindex $chain 1 0] findITerm CLK]] $chain
    }
    set pair {}
    dict for {root members} $roots {
      if {[llength $members] >= 2} {
        set pair [lrange $members 0 1]
        break
      }
    }
    if {[llength $pair] != 2} {
      error "no two chains of one clock"
    }
    lassign $pair chain_a chain_b
    lassign $chain_a port_a flops_a end_a link_a
    lassign $chain_b port_b flops_b end_b link_b
    set scan_in_b [[lindex $flops_b 0] findITerm SI]
    set start_b [$scan_in_b getNet]

    # Swap the last flop's link to its scan-out with the first flop of the other chain
    $scan_in_b disconnect
    $link_a disconnect
    $link_a connect $start_b
    $scan_in_b connect $end_a
    puts "Joined the chains of $port_a and $port_b into one of\
      [expr {[llength $flops_a] + [llength $flops_b]}] flops"
  }
  default {
    error "unknown damage $damage"
  }
}

# Write the copy
if {[file extension $output] eq ".odb"} {
  write_db $output
} else {
  write_def $output
}
