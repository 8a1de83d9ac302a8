# Bus plan

source [file join [file dirname [info script]] .. flow settings.tcl]
set checkpoint $::env(BUS_PLAN_DB)
set sdc_file $::env(BUS_PLAN_SDC)
set doc_path $::env(BUS_PLAN_DOC)
set work_dir $::env(BUS_PLAN_WORK)
set commit $::env(BUS_PLAN_COMMIT)
set page_title [expr {[info exists ::env(BUS_PLAN_TITLE)] ? $::env(BUS_PLAN_TITLE) : "Bus plan"}]
set make_target [expr {[info exists ::env(BUS_PLAN_TARGET)] ? $::env(BUS_PLAN_TARGET) : "bus-plan"}]
set min_span 200.0
set min_width 8
set short_span 100.0
set_thread_count $::env(BUS_PLAN_THREADS)
set start_time [clock milliseconds]
file mkdir $work_dir

proc elapsed {} {
  return [format "%.1f s" [expr {([clock milliseconds] - $::start_time) / 1000.0}]]
}

# Stop with a failure
proc fail {message} {
  puts "BUS PLAN FAIL: $message"
  puts "bus-plan: $::doc_path not written"
  exit 1
}

# Read the checkpoint with the slow corner's libraries
foreach lib $slow_libs {
  read_liberty $lib
}
read_db $checkpoint
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$checkpoint holds no design"
}
set dbu [$block getDbUnitsPerMicron]
puts "bus-plan: read $checkpoint in [elapsed]"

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

# Pins that end a wire, and scan pins
# A wire that reaches any other pin of a register or clock gate has run into a clock, so
# the run stops there.
set station_pins {register {D} clock_gate {ENA}}
set scan_pins {SI SE}
proc is_scan_port {bterm} {
  return [regexp {^scan_} [$bterm getName]]
}

# Names of register groups
proc group_of {name} {
  set name [string map {\\ ""} $name]
  regsub {\$.*$} $name {} name
  regsub {\[[0-9]+\]$} $name {} name
  regsub -all {\[[0-9]+\]} $name {[*]} name
  return $name
}
proc port_group {bterm} {
  regsub {\[[0-9]+\]$} [$bterm getName] {} port
  return "$port (port)"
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
    return [cell_xy [$pin getInst]]
  }
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
proc cell_xy {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Span of a wire around its pins and cells
proc wire_span {pins cells} {
  set xs {}
  set ys {}
  foreach point [concat [lmap pin $pins {pin_xy $pin}] [lmap inst $cells {cell_xy $inst}]] {
    lappend xs [lindex $point 0]
    lappend ys [lindex $point 1]
  }
  return [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
}

# Follow a wire to its stations, as {nets repeaters logic loads}
# A cell is kept only if a branch behind it reaches a station, which drops the buffers of
# the scan chain. The widest wire of run r07's layout passes 4,529 cells, so a wire far
# beyond that is taken as a fault of the trace.
set trace_limit [expr {[info exists ::env(BUS_PLAN_TRACE_LIMIT)] ? $::env(BUS_PLAN_TRACE_LIMIT) : 20000}]
set largest_trace 0
proc trace_wire {net what} {
  global trace
  array unset trace
  array set trace {nets {} repeaters {} logic {} loads {} cells 0}
  set trace(what) $what
  follow_net $net
  set ::largest_trace [expr {max($::largest_trace, $trace(cells))}]
  return [list $trace(nets) $trace(repeaters) $trace(logic) $trace(loads)]
}

proc follow_net {net} {
  global trace station_pins scan_pins
  set reached 0
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && ![is_scan_port $bterm]} {
      lappend trace(loads) $bterm
      set reached 1
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set class [cell_class $inst]
    set pin [[$iterm getMTerm] getName]
    if {$class eq "macro"} {
      lappend trace(loads) $iterm
      set reached 1
    } elseif {$class in {register clock_gate}} {
      if {$pin in $scan_pins} {
        continue
      }
      if {$pin ni [dict get $station_pins $class]} {
        fail "the wire of $trace(what) reaches pin $pin of [$inst getName], which ends no data wire"
      }
      lappend trace(loads) $iterm
      set reached 1
    } else {
      if {![info exists trace(done,$inst)]} {
        follow_cell $inst $class
      }
      if {$trace(done,$inst)} {
        set reached 1
      }
    }
  }
  if {$reached} {
    lappend trace(nets) $net
  }
  return $reached
}

proc follow_cell {inst class} {
  global trace trace_limit
  set trace(done,$inst) 0
  if {[incr trace(cells)] > $trace_limit} {
    fail "the wire of $trace(what) passes more than $trace_limit cells"
  }
  set reached 0
  foreach output [$inst getITerms] {
    if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [follow_net [$output getNet]]} {
      set reached 1
    }
  }
  set trace(done,$inst) $reached
  if {$reached} {
    lappend trace([expr {$class eq "repeater" ? "repeaters" : "logic"}]) $inst
  }
}

# Collect the drivers of each group
set drivers_of [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL" || [regexp {^(clk|cfg_clk|scan_)} [$bterm getName]]} {
    continue
  }
  dict lappend drivers_of [port_group $bterm] $bterm
}
set macros {}
foreach inst [$block getInsts] {
  set class [cell_class $inst]
  if {$class ni {register macro}} {
    continue
  }
  if {$class eq "macro"} {
    lappend macros $inst
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    if {$class eq "register"} {
      dict lappend drivers_of [group_of [$inst getName]] $iterm
    } else {
      regsub {\[[0-9]+\]$} [[$iterm getMTerm] getName] {} pin
      dict lappend drivers_of "[group_of [$inst getName]]/$pin" $iterm
    }
  }
}

# Find the read selects
# A read select is a logic cell that the outputs of two macros reach through repeaters
# alone, such as the profile table multiplexer. Synthesis may place it next to the loads
# rather than the macros, so its output alone can be a short wire.
proc repeater_tree {net} {
  set nets [list $net]
  set repeaters {}
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[cell_class $inst] eq "repeater"} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lassign [repeater_tree [$output getNet]] sub_nets sub_repeaters sub_loads
          lappend nets {*}$sub_nets
          lappend repeaters $inst {*}$sub_repeaters
          lappend loads {*}$sub_loads
        }
      }
    } else {
      lappend loads $iterm
    }
  }
  return [list $nets $repeaters $loads]
}
set feeds_of [dict create]
foreach macro $macros {
  foreach iterm [$macro getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    lassign [repeater_tree [$iterm getNet]] nets repeaters loads
    foreach load $loads {
      set inst [$load getInst]
      if {[cell_class $inst] eq "logic"} {
        dict lappend feeds_of $inst [list $macro $iterm $nets $repeaters]
      }
    }
  }
}
set selects {}
dict for {inst feeds} $feeds_of {
  if {[llength [lsort -unique [lmap feed $feeds {lindex $feed 0}]]] >= 2} {
    lappend selects $inst
  }
}
if {[llength $selects] == 0} {
  fail "no cell selects between the read data of two macros, so the profile selects cannot be traced"
}
puts "bus-plan: [llength $macros] macros, [llength $selects] read select cells, [dict size $drivers_of] driver groups in [elapsed]"

# Trace every bit
# A bit is {drivers nets repeaters logic loads span}, and the slack is found through its
# drivers.
set buses [dict create]
set from_of [dict create]
proc add_bit {bus drivers span_pins span_cells tree} {
  global buses
  lassign $tree nets repeaters logic loads
  if {[llength $loads] == 0} {
    return
  }
  set span [wire_span [concat $span_pins $loads] [concat $span_cells $repeaters $logic]]
  dict lappend buses $bus [list $drivers $nets $repeaters $logic $loads $span]
}
set traced 0
dict for {group drivers} $drivers_of {
  if {[llength $drivers] < $min_width} {
    continue
  }
  foreach driver $drivers {
    set name [expr {[string match *dbBTerm* $driver] ? [$driver getName] : "[[$driver getInst] getName]/[[$driver getMTerm] getName]"}]
    add_bit $group [list $driver] [list $driver] {} [trace_wire [$driver getNet] $name]
    incr traced
  }
  if {[string match *dbBTerm* [lindex $drivers 0]]} {
    dict set from_of $group [dict create $group [lmap driver $drivers {lindex [pin_xy $driver] 0}]]
  } else {
    set inst [[lindex $drivers 0] getInst]
    dict set from_of $group [dict create [group_of [$inst getName]] \
      [lmap driver $drivers {lindex [cell_xy [$driver getInst]] 0}]]
  }
}
puts "bus-plan: traced $traced bits in [elapsed], at most $largest_trace cells on one wire"

# Trace the read selects
# The wire of a select bit starts at the macros, so it takes in the read data nets and
# repeaters in front of the cell. Bits are grouped by the units that they reach.
proc common_parent {names} {
  set parts [split [lindex $names 0] .]
  foreach name $names {
    set other [split $name .]
    set length 0
    while {$length < [llength $parts] && [lindex $parts $length] eq [lindex $other $length]} {
      incr length
    }
    set parts [lrange $parts 0 [expr {$length - 1}]]
  }
  return [join $parts .]
}
proc load_unit {load} {
  if {[string match *dbBTerm* $load]} {
    return [port_group $load]
  }
  set group [group_of [[$load getInst] getName]]
  return [expr {[string first . $group] < 0 ? $group : [string range $group 0 [expr {[string last . $group] - 1}]]}]
}
set select_names [dict create]
set select_xs [dict create]
set from_macros [dict create]
foreach inst $selects {
  set feeds [dict get $feeds_of $inst]
  set macro_names [lsort -unique [lmap feed $feeds {group_of [[lindex $feed 0] getName]}]]
  set source [common_parent $macro_names]
  if {$source eq ""} {
    set source [join $macro_names " and "]
  }
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    set tree [trace_wire [$output getNet] "the read select [$inst getName]"]
    lassign $tree nets repeaters logic loads
    if {[llength $loads] == 0} {
      continue
    }
    set units [lsort -unique [lmap load $loads {load_unit $load}]]
    set bus "$source read select into [join $units {, }]"
    set macro_pins {}
    foreach feed $feeds {
      lassign $feed macro pin feed_nets feed_repeaters
      lappend macro_pins $pin
      lappend nets {*}$feed_nets
      lappend repeaters {*}$feed_repeaters
      dict set from_macros $bus [group_of [$macro getName]] [lindex [cell_xy $macro] 0]
    }
    dict set select_names $bus "$source read select"
    dict lappend select_xs $bus [lindex [cell_xy $inst] 0]
    add_bit $bus [list $output] $macro_pins [list $inst] [list $nets $repeaters [concat $logic [list $inst]] $loads]
  }
}
dict for {bus xs} $select_xs {
  dict set from_of $bus [dict merge [dict create [dict get $select_names $bus] $xs] [dict get $from_macros $bus]]
}
puts "bus-plan: [dict size $buses] buses traced in [elapsed], at most $largest_trace cells on one wire"

# Read the constraints and the wires
# Timing sees extracted wires only once they are written and read back as SPEF. The
# constraints are read again on the wires, because the port budgets count from the mean
# clock arrival found as they are read.
set ::clock_tree_built 0
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
  if {[regexp {^(BUF|CKINV|INV)} [[[$iterm getInst] getMaster] getName]]} {
    set ::clock_tree_built 1
  }
}
read_sdc $sdc_file
source $rc_script
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_parasitics -ext_model_file $rcx_rules
  set spef [file join $work_dir bus_plan.spef]
  write_spef $spef
  read_spef $spef
  set wire_source "extracted from the routed wires"
  set layer_source "routed wires"
} else {
  estimate_parasitics -global_routing
  set wire_source "estimated from the global route"
  set layer_source "global route guides"
}
read_sdc $sdc_file
if {!$routed} {
  estimate_parasitics -global_routing
}
puts "bus-plan: clocks [expr {$::clock_tree_built ? "propagated" : "ideal"}], parasitics $wire_source, in [elapsed]"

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

# Count the ends by kind
proc describe_ends {loads} {
  set counts [dict create]
  foreach load $loads {
    dict incr counts [expr {[string match *dbBTerm* $load] ? "port" : [cell_class [$load getInst]]}]
  }
  return [join [lmap {kind count} $counts {list $count $kind}] ", "]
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
  set span [tcl::mathfunc::max {*}[lmap bit $bits {lindex $bit 5}]]
  lappend ranked [list $bus $span]
}
foreach entry [lsort -real -decreasing -index 1 $ranked] {
  lassign $entry bus span
  set bits [dict get $buses $bus]
  set width [llength $bits]
  if {$span <= $min_span} {
    if {$span > $short_span} {
      lappend short_rows [list $bus $width $span]
    }
    continue
  }
  set drivers {}
  set nets {}
  set repeaters {}
  set logic {}
  set loads {}
  foreach bit $bits {
    lassign $bit bit_drivers bit_nets bit_repeaters bit_logic bit_loads
    lappend drivers {*}$bit_drivers
    lappend nets {*}$bit_nets
    lappend repeaters {*}$bit_repeaters
    lappend logic {*}$bit_logic
    lappend loads {*}$bit_loads
  }
  set loads [lsort -unique $loads]

  # Name the stations at the far end
  set to [dict create]
  foreach load $loads {
    if {[string match *dbBTerm* $load]} {
      dict lappend to [port_group $load] [lindex [pin_xy $load] 0]
    } else {
      dict lappend to [group_of [[$load getInst] getName]] [lindex [cell_xy [$load getInst]] 0]
    }
  }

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
  lappend long_rows [list $bus $width $span [describe_stations [dict get $from_of $bus]] [describe_stations $to] \
    $layers $repeater_count $slack_text]
  puts [format "bus-plan: %-48s %5d bits %6.1f um %5d repeaters %5d logic cells slack %s ps, ends at %s" $bus $width \
    $span $repeater_count [llength [lsort -unique $logic]] $slack_text [describe_ends $loads]]
}
if {$failures > 0} {
  fail "$failures buses could not be measured"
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
puts $out "$page_title
[string repeat = [string length $page_title]]

The long wiring of ``hv_slicer`` is in a few wide buses: the container bus
along the slot columns, the profile selects, the side-band data and the flit
outputs (Plan of hv_slicer, Floorplan). This page gives every bus of the
layout whose bits span more than [format %.0f $min_span] um, with the stations it runs between,
its layers, its repeaters and its worst slack.

The page is generated by ``scripts/bus_plan.tcl`` (``make $make_target``) from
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

These buses span between [format %.0f $short_span] and [format %.0f $min_span] um and are not planned further. The
rest stay within [format %.0f $short_span] um.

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
or banks of a generate loop), a macro output or an input port. Groups of fewer
than $min_width bits are left out.

Each bit is followed from its driver along the whole wire to the next
stations: register data pins, clock gate enables, macro inputs and output
ports. The trace passes through every buffer, inverter and logic cell on the
way and takes every fanout branch. The scan connections are left out, and so
is a cell whose branches reach no station, such as a buffer of the scan chain.
The repeaters of a bus are all the buffers and inverters on the wires of its
bits, hold buffers included, each counted once. A cell that two buses share is
counted in both.

A cell in which the read data of two macros meet is a read select (the table
multiplexer of ``u_profile`` is one). Its outputs form a bus of their own,
named after the units whose stations they reach, so the profile selects have
their own row. The wire of a select bit starts at the macros and takes in the
read data nets in front of the cell, and its From column gives the select
cells and the macros behind them. Note that synthesis can place a read select
beside its stations, as the x range of its cells shows. The long part of the
wire is then the macros' read data.

The span of a bit is the longer side of the box around its driver, the cells
on its way and its stations, and a bus takes the span of its longest bit. The
stations are given with the x range of their cells in um from the die's west
edge. At most four groups are named at each end, those with the most cells
first. The layers give each metal's share of the bus's wire length, from the
$layer_source. The slack is the worst setup slack of any path through the
bus's drivers at the slow corner (SS, 0.63 V, 100 C), with
[expr {$::clock_tree_built ? "propagated clocks" : "ideal clocks"}] and parasitics $wire_source."
close $out
file rename -force $doc_path.new $doc_path
puts "bus-plan: wrote $doc_path, [llength $long_rows] buses over $min_span um, in [elapsed]"
