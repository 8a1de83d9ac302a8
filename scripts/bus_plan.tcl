# Bus plan

source [file join [file dirname [info script]] .. flow settings.tcl]
set checkpoint $::env(BUS_PLAN_DB)
set sdc_file $::env(BUS_PLAN_SDC)
set doc_path $::env(BUS_PLAN_DOC)
set commit $::env(BUS_PLAN_COMMIT)
set min_span 200.0
set min_width 8
set logic_span 100.0
set_thread_count $::env(BUS_PLAN_THREADS)
set start_time [clock milliseconds]

# Read the checkpoint with the slow corner's libraries
foreach lib $slow_libs {
  read_liberty $lib
}
read_db $checkpoint
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Propagate clocks once the clock tree is built
set ::clock_tree_built 0
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
  if {[regexp {^(BUF|CKINV|INV)} [[[$iterm getInst] getMaster] getName]]} {
    set ::clock_tree_built 1
  }
}
read_sdc $sdc_file
source $rc_script

# Take wire parasitics from the routed wires where there are any
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_parasitics -ext_model_file $rcx_rules
  set wire_source "extracted from the routed wires"
  set layer_source "routed wires"
} else {
  estimate_parasitics -global_routing
  set wire_source "estimated from the global route"
  set layer_source "global route guides"
}
puts "bus-plan: read $checkpoint, clocks [expr {$::clock_tree_built ? "propagated" : "ideal"}], parasitics $wire_source"

# Cell classes
set class_of_master [dict create]
proc cell_class {inst} {
  global class_of_master
  set master [$inst getMaster]
  set name [$master getName]
  if {![dict exists $class_of_master $name]} {
    if {[$master isBlock]} {
      set class macro
    } elseif {[regexp {^(BUF|HB[0-9]|INV|CKINV)} $name]} {
      set class repeater
    } elseif {[regexp {^ICG} $name]} {
      set class clock_gate
    } elseif {[$master isSequential]} {
      set class register
    } elseif {[regexp {^TIE} $name]} {
      set class tie
    } else {
      set class logic
    }
    dict set class_of_master $name $class
  }
  return [dict get $class_of_master $name]
}

# Names of register groups
proc group_of {name} {
  set name [string map {\\ ""} $name]
  regsub {\$.*$} $name {} name
  regsub {\[[0-9]+\]$} $name {} name
  regsub -all {\[[0-9]+\]} $name {[*]} name
  return $name
}

# Places of pins and cells in um
proc pin_xy {pin} {
  global dbu
  if {[string match *dbBTerm* $pin]} {
    set box [$pin getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
  lassign [$pin getAvgXY] found x y
  if {!$found} {
    set box [[$pin getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
proc cell_x {inst} {
  global dbu
  set box [$inst getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
}

# Loads of a net through repeaters, as {nets repeaters loads}
# Shift inputs and scan enables are left out, and so is a repeater that feeds only them.
proc walk_tree {net} {
  set nets [list $net]
  set repeaters {}
  set loads {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend loads $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set class [cell_class $inst]
    if {$class eq "register" && [[$iterm getMTerm] getName] in {SI SE}} {
      continue
    }
    if {$class eq "repeater"} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lassign [walk_tree [$output getNet]] sub_nets sub_repeaters sub_loads
          if {[llength $sub_loads] > 0} {
            lappend repeaters $inst {*}$sub_repeaters
            lappend nets {*}$sub_nets
            lappend loads {*}$sub_loads
          }
        }
      }
    } else {
      lappend loads $iterm
    }
  }
  return [list $nets $repeaters $loads]
}

# Span of a tree: the longer side of the box around its driver and loads
proc tree_span {driver loads} {
  lassign [pin_xy $driver] x_min y_min
  set x_max $x_min
  set y_max $y_min
  foreach load $loads {
    lassign [pin_xy $load] x y
    set x_min [expr {min($x_min, $x)}]
    set x_max [expr {max($x_max, $x)}]
    set y_min [expr {min($y_min, $y)}]
    set y_max [expr {max($y_max, $y)}]
  }
  return [expr {max($x_max - $x_min, $y_max - $y_min)}]
}

# Register groups that a bus starts or ends at, with their x ranges
# The search runs through logic, forward from the loads or back from the drivers, and stops
# at registers, clock gates, macros and ports.
proc stations {pins direction} {
  set groups [dict create]
  set seen [dict create]
  set queue $pins
  while {[llength $queue] > 0} {
    set pin [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    if {[string match *dbBTerm* $pin]} {
      regsub {\[[0-9]+\]$} [$pin getName] {} port
      dict lappend groups "$port (port)" [lindex [pin_xy $pin] 0]
      continue
    }
    set inst [$pin getInst]
    set class [cell_class $inst]
    if {$class in {register clock_gate macro}} {
      dict lappend groups [group_of [$inst getName]] [cell_x $inst]
      continue
    }
    if {[dict exists $seen $inst]} {
      continue
    }
    dict set seen $inst 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      if {$direction eq "forward" && [$iterm isOutputSignal]} {
        lappend queue {*}[lindex [walk_tree $net] 2]
      } elseif {$direction eq "back" && [$iterm isInputSignal]} {
        foreach bterm [$net getBTerms] {
          if {[$bterm getIoType] eq "INPUT"} {
            lappend queue $bterm
          }
        }
        foreach driver [$net getITerms] {
          if {[$driver isOutputSignal]} {
            lappend queue $driver
          }
        }
      }
    }
  }
  return $groups
}

# Group the net trees into buses
# A bus is a register group, a macro output or an input port. Nets driven by logic are
# grouped only where they span more than logic_span, by the registers that they reach.
set buses [dict create]
set long_logic {}
proc add_bit {bus driver tree} {
  global buses
  lassign $tree nets repeaters loads
  if {[llength $loads] == 0} {
    return
  }
  dict lappend buses $bus [list $driver $nets $repeaters $loads [tree_span $driver $loads]]
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL" || [regexp {^(clk|cfg_clk|scan_)} $name]} {
    continue
  }
  regsub {\[[0-9]+\]$} $name {} port
  add_bit "$port (port)" $bterm [walk_tree [$bterm getNet]]
}
foreach inst [$block getInsts] {
  set class [cell_class $inst]
  if {$class in {repeater tie clock_gate}} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set tree [walk_tree [$iterm getNet]]
    if {$class eq "register"} {
      add_bit [group_of [$inst getName]] $iterm $tree
    } elseif {$class eq "macro"} {
      regsub {\[[0-9]+\]$} [[$iterm getMTerm] getName] {} pin
      add_bit "[group_of [$inst getName]]/$pin" $iterm $tree
    } elseif {[llength [lindex $tree 2]] > 0} {
      set span [tree_span $iterm [lindex $tree 2]]
      if {$span > $logic_span} {
        lappend long_logic [list $iterm $tree]
      }
    }
  }
}

# Group long nets driven by logic by the registers they reach
foreach entry $long_logic {
  lassign $entry iterm tree
  set groups [lsort [dict keys [stations [lindex $tree 2] forward]]]
  add_bit "logic into [join $groups {, }]" $iterm $tree
}
puts "bus-plan: [dict size $buses] driver groups found in [expr {([clock milliseconds] - $start_time) / 1000.0}] s"

# Stations of a table cell, the groups with the most cells first
proc describe_stations {groups} {
  set sorted [lsort -integer -decreasing -index 1 [lmap {group xs} $groups {list $group [llength $xs] $xs}]]
  set parts {}
  foreach entry [lrange $sorted 0 3] {
    lassign $entry group count xs
    set xs [lsort -real $xs]
    set west [format %.0f [lindex $xs 0]]
    set east [format %.0f [lindex $xs end]]
    lappend parts [expr {$west eq $east ? "``$group`` (x $west)" : "``$group`` (x $west to $east)"}]
  }
  if {[llength $sorted] > 4} {
    lappend parts "[expr {[llength $sorted] - 4}] more groups"
  }
  return [join $parts ", "]
}

# Wire length of nets by layer, from the routed wires or the route guides
proc layer_lengths {nets} {
  set lengths [dict create]
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      $shapes begin $wire
      while {[$shapes next $shape]} {
        if {[$shape isVia]} {
          continue
        }
        dict incr lengths [[$shape getTechLayer] getName] [$shape getLength]
      }
    } else {
      # A guide is one gcell wide, so its length less that width is the span it routes along.
      foreach guide [$net getGuides] {
        set box [$guide getBox]
        set length [expr {max([$box dx], [$box dy]) - min([$box dx], [$box dy])}]
        dict incr lengths [[$guide getLayer] getName] $length
      }
    }
  }
  return $lengths
}

proc describe_layers {lengths} {
  set total 0
  dict for {layer length} $lengths {
    incr total $length
  }
  if {$total == 0} {
    return ""
  }
  set parts {}
  foreach layer [lsort -dictionary [dict keys $lengths]] {
    set share [expr {100.0 * [dict get $lengths $layer] / $total}]
    if {$share >= 0.5} {
      lappend parts [format "%s %.0f%%" $layer $share]
    }
  }
  return [join $parts ", "]
}

# Measure each bus
set long_rows {}
set short_rows {}
set failures 0
set ranked {}
dict for {bus bits} $buses {
  if {[llength $bits] < $min_width} {
    continue
  }
  set span 0.0
  foreach bit $bits {
    set span [expr {max($span, [lindex $bit 4])}]
  }
  lappend ranked [list $bus $span]
}
foreach entry [lsort -real -decreasing -index 1 $ranked] {
  lassign $entry bus span
  set bits [dict get $buses $bus]
  set width [llength $bits]
  if {$span <= $min_span} {
    if {$span > $logic_span} {
      lappend short_rows [list $bus $width $span]
    }
    continue
  }
  set drivers {}
  set nets {}
  set repeaters {}
  set loads {}
  foreach bit $bits {
    lassign $bit driver bit_nets bit_repeaters bit_loads
    lappend drivers $driver
    lappend nets {*}$bit_nets
    lappend repeaters {*}$bit_repeaters
    lappend loads {*}$bit_loads
  }

  # Find the stations at both ends
  set first_driver [lindex $drivers 0]
  if {[string match *dbBTerm* $first_driver] || [cell_class [$first_driver getInst]] in {register macro}} {
    set from [dict create]
    foreach driver $drivers {
      if {[string match *dbBTerm* $driver]} {
        regsub {\[[0-9]+\]$} [$driver getName] {} port
        dict lappend from "$port (port)" [lindex [pin_xy $driver] 0]
      } else {
        dict lappend from [group_of [[$driver getInst] getName]] [cell_x [$driver getInst]]
      }
    }
  } else {
    set from [stations $drivers back]
  }
  set to [stations $loads forward]

  # Find the worst setup slack through the bus
  set pins [lmap driver $drivers {sta::db_to_sta_pin $driver}]
  set ends [find_timing_paths -through $pins -path_delay max -group_path_count 1 -sort_by_slack]
  set slack ""
  foreach end $ends {
    set value [get_property $end slack]
    if {$value ne "" && ($slack eq "" || $value < $slack)} {
      set slack $value
    }
  }
  if {$slack eq ""} {
    puts "FAIL bus $bus: no constrained path runs through it"
    incr failures
    set slack_text "none"
  } else {
    set slack_text [format "%.1f" $slack]
  }

  set layers [describe_layers [layer_lengths [lsort -unique $nets]]]
  if {$layers eq ""} {
    puts "FAIL bus $bus: no route guides or wires found on its nets"
    incr failures
  }
  set repeater_count [llength [lsort -unique $repeaters]]
  lappend long_rows [list $bus $width $span [describe_stations $from] [describe_stations $to] $layers \
    $repeater_count $slack_text]
  puts [format "bus-plan: %-48s %5d bits %6.1f um %5d repeaters slack %s ps" $bus $width $span $repeater_count $slack_text]
}
if {$failures > 0} {
  puts "BUS PLAN FAIL ($failures problems), $doc_path not written"
  exit 1
}

# Write the page
proc rst_row {cells} {
  set lines {}
  set first 1
  foreach cell $cells {
    lappend lines [expr {$first ? "   * - $cell" : "     - $cell"}]
    set first 0
  }
  return [join $lines \n]
}
set title "Buses over [format %.0f $min_span] um"
set out [open $doc_path.new w]
puts $out "Bus plan
========

The long wiring of ``hv_slicer`` is in a few wide buses: the container bus
along the slot columns, the profile selects, the side-band data and the flit
outputs (Plan of hv_slicer, Floorplan). This page gives every bus of the
layout whose bits span more than [format %.0f $min_span] um, with the stations it runs between,
its layers, its repeaters and its worst slack.

The page is generated by ``scripts/bus_plan.tcl`` (``make bus-plan``) from
``$checkpoint`` at commit ``$commit``. Run the target again after a
new layout instead of editing the page.

$title
[string repeat - [string length $title]]
"
if {[llength $long_rows] == 0} {
  puts $out "No bus spans more than [format %.0f $min_span] um on this checkpoint."
} else {
  puts $out ".. list-table::
   :header-rows: 1

[rst_row {Bus Bits {Span (um)} From To Layers Repeaters {Worst slack (ps)}}]"
  foreach row $long_rows {
    lassign $row bus width span from to layers repeater_count slack_text
    puts $out [rst_row [list "``$bus``" $width [format %.0f $span] $from $to $layers $repeater_count $slack_text]]
  }
}
puts $out "
Shorter buses
-------------

These buses span between [format %.0f $logic_span] and [format %.0f $min_span] um and are not planned further. The
rest stay within [format %.0f $logic_span] um.

.. list-table::
   :header-rows: 1

[rst_row {Bus Bits {Span (um)}}]"
foreach row $short_rows {
  lassign $row bus width span
  puts $out [rst_row [list "``$bus``" $width [format %.0f $span]]]
}
puts $out "
How the buses are measured
--------------------------

A bus is a register group (the registers of one RTL signal, across the slots
or banks of a generate loop), a macro output or an input port. Nets driven by
logic, such as the profile selects behind the table multiplexer, are grouped
by the registers that they reach where they span more than [format %.0f $logic_span] um. Groups of
fewer than $min_width bits are left out, and so are the scan connections.

Each bit is followed from its driver through the buffers and inverters on its
way, which are the repeaters counted. Its span is the longer side of the box
around its driver and loads, and a bus takes the span of its longest bit.

The stations are the register groups, macros and ports at either end, found
through any logic between them, with the x range of their cells in um from
the die's west edge. At most four are named at each end, those with the most
cells first. The layers give each metal's share of the bus's wire length,
from the $layer_source. The slack is the worst setup slack of any path
through the bus at the slow corner (SS, 0.63 V, 100 C), with
[expr {$::clock_tree_built ? "propagated clocks" : "ideal clocks"}] and parasitics $wire_source."
close $out
file rename -force $doc_path.new $doc_path
puts "bus-plan: wrote $doc_path, [llength $long_rows] buses over $min_span um, in [expr {([clock milliseconds] - $start_time) / 1000.0}] s"
