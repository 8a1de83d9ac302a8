# Floorplan and scan check

set script_dir [file dirname [file normalize [info script]]]
set settings_file [file join $script_dir .. flow settings.tcl]
if {[info exists ::env(CHECK_SETTINGS)]} {
  set settings_file $::env(CHECK_SETTINGS)
}
puts "Reading $settings_file"
source $settings_file

# Targets of the specification (Plan of hv_slicer: Outline, Layers, Clocks and resets)
# The layout is held to these figures, not to the settings that built it, so that a
# setting moved away from its figure fails here whatever layout it gives.
set target_aspect 3.0
set target_utilization 46.0
set target_reserved_layer M7
set target_track_step 3
set target_chain_limit 600

set failures 0
proc check {passed message} {
  global failures
  if {$passed} {
    puts "pass  $message"
  } else {
    puts "FAIL  $message"
    incr failures
  }
}

proc um {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}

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
    set inputs [lmap pin [$inst getITerms] {
      if {![$pin isInputSignal]} continue
      set pin
    }]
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

# Settings against the targets
foreach {name target} [list core_aspect $target_aspect core_utilization [expr {$target_utilization / 100.0}] \
    reserved_track_step $target_track_step scan_chain_limit $target_chain_limit] {
  check [expr {abs([set $name] - $target) < 1e-9}] "setting $name [set $name] equals the specification's $target"
}
check [expr {$reserved_layer eq $target_reserved_layer}] \
  "setting reserved_layer $reserved_layer equals the specification's $target_reserved_layer"

# Read the floorplan
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
puts "Reading $::env(CHECK_FLOORPLAN_DEF)"
read_def $::env(CHECK_FLOORPLAN_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Outline aspect
set die [$block getDieArea]
set aspect [expr {double([$die dx]) / [$die dy]}]
check [expr {abs($aspect / $target_aspect - 1.0) <= 0.02}] \
  "die [um [$die dx]] x [um [$die dy]] um has aspect [format %.3f $aspect], the specification's $target_aspect within 2%"

# Starting utilization
set core [$block getCoreArea]
set cell_area 0.0
set physical 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST CORE_SPACER}} {
    incr physical
    continue
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100.0 * $cell_area / ([$core dx] * double([$core dy]))}]
check [expr {abs($utilization - $target_utilization) <= 1.0}] \
  "starting utilization [format %.2f $utilization]% without $physical taps, the specification's $target_utilization% within 1 point"
set flops_left 0
foreach inst [$block getInsts] {
  if {[string match DFFHQN* [[$inst getMaster] getName]]} {
    incr flops_left
  }
}
check [expr {$flops_left == 0}] "every flop is a scan flop after the floorplan ($flops_left left)"

# Read the placed design
odb::dbChip_destroy [[ord::get_db] getChip]
puts "Reading $::env(CHECK_PLACED_DEF)"
read_def $::env(CHECK_PLACED_DEF)
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

# Macro orientation and regions
set profile_macros {}
set bank_macros [dict create]
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram7_64x256 {
      lappend profile_macros $inst
    }
    fakeregfile_128x64 {
      if {[regexp {bank[^0-9.]*([0-9]+)} [string map {\\ ""} [$inst getName]] -> bank]} {
        dict set bank_macros [scan $bank %d] $inst
      } else {
        check 0 "bank index in the name of [$inst getName]"
      }
    }
  }
}
check [expr {[llength $profile_macros] == 2 && [dict size $bank_macros] == $slot_count}] \
  "[llength $profile_macros] profile macros and [dict size $bank_macros] side-band banks"

proc summary {items} {
  if {[llength $items] == 0} {
    return ""
  }
  return ": [join [lrange $items 0 4] {, }][expr {[llength $items] > 5 ? " and [expr {[llength $items] - 5}] more" : ""}]"
}

set tolerance 2.0
set profile_macros [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $profile_macros]
lassign $profile_x profile_west profile_east
set orientation_errors {}
set region_errors {}
foreach inst $profile_macros expected {MY R0} {
  if {$inst eq ""} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getOrient] ne $expected} {
    lappend orientation_errors "$name [$inst getOrient], expected $expected"
  }
  if {[$box yMin] != [$core yMin]} {
    lappend region_errors "$name bottom edge at [um [$box yMin]], core bottom [um [$core yMin]]"
  }
  if {[$box xMin] < ($profile_west - $tolerance) * $dbu || [$box xMax] > ($profile_east + $tolerance) * $dbu} {
    lappend region_errors "$name at x [um [$box xMin]] to [um [$box xMax]], outside $profile_west to $profile_east"
  }
}
set columns_east [expr {double([$die xMax]) / $dbu - $slot_columns_east_margin}]
set pair_pitch [expr {2.0 * ($columns_east - $slot_columns_west) / $slot_count}]
foreach bank [lsort -integer [dict keys $bank_macros]] {
  set inst [dict get $bank_macros $bank]
  set box [$inst getBBox]
  set expected [expr {$bank % 2 == 0 ? "MY" : "R0"}]
  set low [expr {$slot_columns_west + ($bank / 2) * $pair_pitch - $tolerance}]
  set high [expr {$slot_columns_west + ($bank / 2 + 1) * $pair_pitch + $tolerance}]
  if {[$inst getOrient] ne $expected} {
    lappend orientation_errors "bank $bank [$inst getOrient], expected $expected"
  }
  if {[$box yMin] != [$core yMin]} {
    lappend region_errors "bank $bank bottom edge at [um [$box yMin]], core bottom [um [$core yMin]]"
  }
  if {[$box xMin] < $low * $dbu || [$box xMax] > $high * $dbu} {
    lappend region_errors "bank $bank at x [um [$box xMin]] to [um [$box xMax]], outside [format %.1f $low] to [format %.1f $high]"
  }
}
check [expr {[llength $orientation_errors] == 0}] \
  "profile pair MY and R0, even banks MY, odd banks R0[summary $orientation_errors]"
check [expr {[llength $region_errors] == 0}] \
  "profile macros and banks flush with the core bottom in their regions, banks under their slot columns[summary $region_errors]"

# Macro pins on the M4 tracks
set m4 [$tech findLayer M4]
set m4_tracks [dict create]
foreach y [[$block findTrackGrid $m4] getGridY] {
  dict set m4_tracks $y 1
}
set grid_errors {}
foreach inst [concat $profile_macros [dict values $bank_macros]] {
  set off_track 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
      continue
    }
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      if {$layer eq $m4 && ![dict exists $m4_tracks [expr {([$rect yMin] + [$rect yMax]) / 2}]]} {
        incr off_track
      }
    }
  }
  if {$off_track > 0} {
    lappend grid_errors "[$inst getName] with $off_track pins off the tracks"
  }
}
check [expr {[llength $grid_errors] == 0}] "every macro pin on an M4 track[summary $grid_errors]"

# Keep-outs: no rows in the halos, soft blockages in the pin channels
set halo [expr {round($macro_halo * $dbu)}]
set halo_errors {}
foreach inst [concat $profile_macros [dict values $bank_macros]] {
  set box [$inst getBBox]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < [$box xMax] + $halo - 1 && [$row_box xMax] > [$box xMin] - $halo + 1
        && [$row_box yMin] < [$box yMax] + $halo - 1 && [$row_box yMax] > [$box yMin] - $halo + 1} {
      lappend halo_errors "[$row getName] at [$inst getName]"
    }
  }
}
check [expr {[llength $halo_errors] == 0}] "no row within the $macro_halo um halo of a macro[summary $halo_errors]"
set channels {}
if {[llength $profile_macros] == 2} {
  lappend channels [list profile [lindex $profile_macros 0] [lindex $profile_macros 1]]
}
for {set pair 0} {$pair < $slot_count / 2} {incr pair} {
  if {[dict exists $bank_macros [expr {2 * $pair}]] && [dict exists $bank_macros [expr {2 * $pair + 1}]]} {
    lappend channels [list "banks [expr {2 * $pair}] and [expr {2 * $pair + 1}]" \
      [dict get $bank_macros [expr {2 * $pair}]] [dict get $bank_macros [expr {2 * $pair + 1}]]]
  }
}
set open_channels {}
foreach channel $channels {
  lassign $channel label west east
  set x [expr {([[$west getBBox] xMax] + [[$east getBBox] xMin]) / 2}]
  set y [expr {([[$west getBBox] yMin] + [[$west getBBox] yMax]) / 2}]
  set covered 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage isSoft] && [$box xMin] <= $x && [$box xMax] >= $x && [$box yMin] <= $y && [$box yMax] >= $y} {
      set covered 1
    }
  }
  if {!$covered} {
    lappend open_channels $label
  }
}
check [expr {[llength $channels] == $slot_count / 2 + 1 && [llength $open_channels] == 0}] \
  "soft placement blockage in each of [llength $channels] pin channels[summary $open_channels]"

# Pin sides and layers
proc edge_of {box die} {
  if {[$box xMin] <= [$die xMin]} {
    return west
  } elseif {[$box xMax] >= [$die xMax]} {
    return east
  } elseif {[$box yMin] <= [$die yMin]} {
    return south
  } elseif {[$box yMax] >= [$die yMax]} {
    return north
  }
  return inside
}
set side_rules {
  {hv_*} west {cfg_*} north {s_axi_*} north {flit_*} east
  {clk} south {rst_n} south {scan_*} south
}
set edge_layers [dict create west $pin_layers_ew east $pin_layers_ew north $pin_layers_ns south $pin_layers_ns]
set misplaced {}
set pin_y [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set expected ""
  foreach {pattern edge} $side_rules {
    if {[string match $pattern $name]} {
      set expected $edge
      break
    }
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    lappend misplaced "$name unplaced"
    continue
  }
  foreach bpin $pins {
    foreach box [$bpin getBoxes] {
      set edge [edge_of $box $die]
      set layer [[$box getTechLayer] getName]
      if {$edge ne $expected || $layer ni [dict get $edge_layers $expected]} {
        lappend misplaced "$name on $edge $layer, expected $expected"
      }
      dict set pin_y $name [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
}
check [expr {[llength $misplaced] == 0}] \
  "every port on its edge and layer[summary $misplaced]"

# Bit-major bands, the same on both edges, above both macro rows
set band_floor [expr {[$core yMin] + max([[[dict get $bank_macros 0] getMaster] getHeight],
  [[[lindex $profile_macros 0] getMaster] getHeight])}]
set band_errors {}
set previous_top -1
for {set bit 0} {$bit < 32} {incr bit} {
  set west {}
  set east {}
  for {set container 0} {$container < 32} {incr container} {
    set name "hv_data\[[expr {32 * $container + $bit}]\]"
    if {[dict exists $pin_y $name]} {
      lappend west [dict get $pin_y $name]
    }
  }
  for {set slot 0} {$slot < $slot_count} {incr slot} {
    set name "flit_data\[[expr {32 * $slot + $bit}]\]"
    if {[dict exists $pin_y $name]} {
      lappend east [dict get $pin_y $name]
    }
  }
  if {[llength $west] != 32 || [llength $east] != $slot_count} {
    lappend band_errors "band $bit incomplete"
    continue
  }
  set low [tcl::mathfunc::min {*}$west {*}$east]
  set high [tcl::mathfunc::max {*}$west {*}$east]
  if {[tcl::mathfunc::max {*}$east] < [tcl::mathfunc::min {*}$west] || [tcl::mathfunc::min {*}$east] > [tcl::mathfunc::max {*}$west]} {
    lappend band_errors "band $bit at different heights on the two edges"
  }
  if {$low <= $previous_top} {
    lappend band_errors "band $bit not above band [expr {$bit - 1}]"
  }
  if {$low < $band_floor} {
    lappend band_errors "band $bit below the top of the macro rows"
  }
  if {$bit == 0} {
    set bands_bottom $low
  }
  set previous_top $high
}
foreach name [dict keys $pin_y hv_meta*] {
  if {[info exists bands_bottom] && ([dict get $pin_y $name] >= $bands_bottom || [dict get $pin_y $name] < [$core yMin])} {
    lappend band_errors "$name not between the core bottom and the bands, beside the profile macros"
  }
}
check [expr {[llength $band_errors] == 0}] \
  "header and flit bits in 32 bands by bit[summary $band_errors]"

# Slot columns: the multiplexer of slot b in column b, west to east
set columns_west $slot_columns_west
set slot_errors {}
set slot_x [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^u_xbar\.g_slot\[([0-9]+)\]\.} [string map {\\ ""} [$inst getName]] -> slot]} {
    dict lappend slot_x $slot [expr {double([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2 / $dbu}]
  }
}
set column_pitch [expr {($columns_east - $columns_west) / $slot_count}]
for {set slot 0} {$slot < $slot_count} {incr slot} {
  if {![dict exists $slot_x $slot]} {
    lappend slot_errors "slot $slot has no cells"
    continue
  }
  set low [expr {$columns_west + $slot * $column_pitch - $tolerance}]
  set high [expr {$columns_west + ($slot + 1) * $column_pitch + $tolerance}]
  set outside [llength [lmap x [dict get $slot_x $slot] {expr {$x < $low || $x > $high ? $x : [continue]}}]]
  if {$outside > 0} {
    lappend slot_errors "slot $slot with $outside cells outside x [format %.1f $low] to [format %.1f $high]"
  }
}
check [expr {[llength $slot_errors] == 0}] \
  "the cells of slot b lie in column b of $slot_count from x $columns_west[summary $slot_errors]"

# Routing layers
set layer_range_ok [regexp {^M([0-9])-M([0-9])$} $signal_layers -> lowest highest]
check [expr {$layer_range_ok && $lowest >= 1 && $highest == 7}] "signal layers $signal_layers within M1 to M7, up to M7"
check [expr {[regexp {^M[0-9]-M([0-9])$} $clock_layers -> clock_top] && $clock_top <= 7}] "clock layers $clock_layers up to M7 at most"
foreach stage {4_place 5_groute 6_cts 7_groute 8_route} {
  set stage_file [file join $script_dir .. flow $stage.tcl]
  set text [read [set channel [open $stage_file]]]
  close $channel
  check [string match {*set_routing_layers -signal $signal_layers*} $text] "$stage sets the signal layers from the settings"
}

# M7 reservation: a full-height blockage on every third track from the west edge, and no shape on it
set reserved [$tech findLayer $target_reserved_layer]
set reserved_grid [$block findTrackGrid $reserved]
set half_width [expr {[$reserved getWidth] / 2}]
set clearance [$reserved getSpacing]
set blocked [dict create]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $reserved && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
    dict set blocked [expr {([$box xMin] + [$box xMax]) / 2}] [list [$box xMin] [$box xMax]]
  }
}
set unblocked {}
set reserved_spans {}
set index 0
foreach x [$reserved_grid getGridX] {
  if {$index % $target_track_step == 0} {
    lappend reserved_spans [list [expr {$x - $half_width}] [expr {$x + $half_width}]]
    if {![dict exists $blocked $x]
        || [lindex [dict get $blocked $x] 0] > $x - $half_width || [lindex [dict get $blocked $x] 1] < $x + $half_width} {
      lappend unblocked [um $x]
    }
  }
  incr index
}
set first [lindex [$reserved_grid getGridX] 0]
check [expr {[llength $unblocked] == 0 && $first >= 0 && $first < [$reserved getPitchX]}] \
  "[llength $reserved_spans] reserved $target_reserved_layer tracks, one in $target_track_step from the first at the west edge (x [um $first]),\
    blocked full height[summary [lmap x $unblocked {format "open at x = %s" $x}]]"
set period [expr {$target_track_step * [$reserved getPitchX]}]
set clashes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set spans {}
      if {[$wire isVia]} {
        set via [$wire getBlockVia]
        if {$via eq "NULL"} {
          set via [$wire getTechVia]
        }
        set centre [expr {([$wire xMin] + [$wire xMax]) / 2}]
        foreach box [$via getBoxes] {
          if {[$box getTechLayer] eq $reserved} {
            lappend spans [list [expr {$centre + [$box xMin]}] [expr {$centre + [$box xMax]}]]
          }
        }
      } elseif {[$wire getTechLayer] eq $reserved} {
        lappend spans [list [$wire xMin] [$wire xMax]]
      }
      foreach span $spans {
        lassign $span x0 x1
        set nearest [expr {$first + round(double(($x0 + $x1) / 2 - $first) / $period) * $period}]
        foreach track [list [expr {$nearest - $period}] $nearest [expr {$nearest + $period}]] {
          if {$x0 < $track + $half_width + $clearance && $x1 > $track - $half_width - $clearance} {
            incr clashes
          }
        }
      }
    }
  }
}
check [expr {$clashes == 0}] "no supply shape on or beside a reserved $target_reserved_layer track ($clashes found)"

# SLVT share
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST CORE_SPACER}} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set share [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]
check [expr {$share <= 25.0}] "SLVT share [format %.1f $share]% of $cells cells, at most 25%"

# Scan chains: scan_in to scan_out through SI and QN, with buffers and inverters between
proc next_in_chain {net} {
  set found {}
  set queue [list $net]
  set visited [dict create]
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    if {[dict exists $visited [$current getName]]} {
      continue
    }
    dict set visited [$current getName] 1
    foreach bterm [$current getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port $bterm]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[string match SDFH* $master_name] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|INV|HB)} $master_name]} {
        foreach pin [$inst getITerms] {
          if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
            lappend queue [$pin getNet]
          }
        }
      }
    }
  }
  return $found
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set chained 0
set chain_errors {}
set longest 0
set chain_ports [lsort -dictionary [lmap bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]]} continue
  $bterm getName
}]]
foreach port $chain_ports {
  set net [[$block findBTerm $port] getNet]
  set length 0
  set clocks [dict create]
  while {1} {
    if {$net eq "NULL"} {
      lappend chain_errors "$port chain ends on an open net"
      break
    }
    set next [next_in_chain $net]
    if {[llength $next] != 1} {
      lappend chain_errors "$port chain forks or stops after $length flops"
      break
    }
    lassign [lindex $next 0] kind object
    if {$kind eq "port"} {
      break
    }
    incr length
    dict set clocks [clock_root [$object findITerm CLK]] 1
    set net [[$object findITerm QN] getNet]
    if {$length > $scan_flops} {
      lappend chain_errors "$port chain loops"
      break
    }
  }
  set chained [expr {$chained + $length}]
  set longest [expr {max($longest, $length)}]
  if {$length > $target_chain_limit} {
    lappend chain_errors "$port chain holds $length flops"
  }
  if {[dict size $clocks] > 1 || [dict exists $clocks ""]} {
    lappend chain_errors "$port chain mixes clocks [dict keys $clocks]"
  }
}
check [expr {[llength $chain_errors] == 0 && $chained == $scan_flops}] \
  "[llength $chain_ports] scan chains hold $chained of $scan_flops scan flops, longest $longest of at most $target_chain_limit, one clock each[summary $chain_errors]"

# Routed design: signal layers and the M7 reservation
# Runs when a routed DEF is given. The wires of every signal net must stay on the signal
# layers, and no wire, via or supply shape may come within a spacing of a reserved track.
if {[info exists ::env(CHECK_ROUTED_DEF)]} {
  odb::dbChip_destroy [[ord::get_db] getChip]
  puts "Reading $::env(CHECK_ROUTED_DEF)"
  read_def $::env(CHECK_ROUTED_DEF)
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set reserved [$tech findLayer $target_reserved_layer]
  set reserved_grid [$block findTrackGrid $reserved]
  set first [lindex [$reserved_grid getGridX] 0]
  set period [expr {$target_track_step * [$reserved getPitchX]}]

  # Count the spans that meet a reserved track or its spacing
  proc reserved_hits {x0 x1} {
    global first period half_width clearance
    set nearest [expr {$first + round(double(($x0 + $x1) / 2 - $first) / $period) * $period}]
    set hits 0
    foreach track [list [expr {$nearest - $period}] $nearest [expr {$nearest + $period}]] {
      if {$x0 < $track + $half_width + $clearance && $x1 > $track - $half_width - $clearance} {
        incr hits
      }
    }
    return $hits
  }

  # Routing layers from M1 up to the top signal layer
  regexp {^M([0-9])-M([0-9])$} $signal_layers -> lowest highest
  set allowed [dict create]
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [regexp {^M([0-9])$} [$layer getName] -> level]
        && $level >= $lowest && $level <= $highest} {
      dict set allowed [$layer getName] 1
    }
  }

  # Walk every signal wire
  set path_iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set signal_shapes 0
  set off_layer [dict create]
  set on_reserved {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net getSigType] in {POWER GROUND} || $wire eq "NULL"} {
      continue
    }
    $path_iterator begin $wire
    while {[$path_iterator getNextPath $path]} {
      while {[$path_iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        incr signal_shapes
        set spans {}
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set origin [$path_shape cget -point]
          foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
            if {![dict exists $allowed [$layer getName]]} {
              dict set off_layer [$net getName] [$via getName]
            }
          }
          foreach box [$via getBoxes] {
            if {[$box getTechLayer] eq $reserved} {
              lappend spans [list [expr {[$origin getX] + [$box xMin]}] [expr {[$origin getX] + [$box xMax]}]]
            }
          }
        } else {
          set layer [$shape getTechLayer]
          if {![dict exists $allowed [$layer getName]]} {
            dict set off_layer [$net getName] [$layer getName]
          }
          if {$layer eq $reserved} {
            lappend spans [list [$shape xMin] [$shape xMax]]
          }
        }
        foreach span $spans {
          if {[reserved_hits {*}$span] > 0} {
            lappend on_reserved "[$net getName] at x [um [lindex $span 0]]"
          }
        }
      }
    }
  }
  check [expr {$signal_shapes > 0}] "routed design has $signal_shapes signal wire and via shapes"
  check [expr {[dict size $off_layer] == 0}] \
    "signal nets routed on $signal_layers only[summary [lmap {name layer} $off_layer {format "%s on %s" $name $layer}]]"
  check [expr {[llength $on_reserved] == 0}] \
    "no signal wire or via on or beside a reserved $target_reserved_layer track[summary $on_reserved]"

  # Supply shapes after routing and fill
  set supply_hits 0
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia]} {
          set via [$wire getBlockVia]
          if {$via eq "NULL"} {
            set via [$wire getTechVia]
          }
          set centre [expr {([$wire xMin] + [$wire xMax]) / 2}]
          foreach box [$via getBoxes] {
            if {[$box getTechLayer] eq $reserved} {
              incr supply_hits [reserved_hits [expr {$centre + [$box xMin]}] [expr {$centre + [$box xMax]}]]
            }
          }
        } elseif {[$wire getTechLayer] eq $reserved} {
          incr supply_hits [reserved_hits [$wire xMin] [$wire xMax]]
        }
      }
    }
  }
  check [expr {$supply_hits == 0}] \
    "no supply shape on or beside a reserved $target_reserved_layer track after routing ($supply_hits found)"

  # Router M1 wires that put M1 past both sides of a cell pin's M1 arm (rule V0.M1.AUX.3)
  source [file join $script_dir .. flow m1_arms.tcl]
  set widening [lmap net [m1_pin_crossings $block] {$net getName}]
  check [expr {[llength $widening] == 0}] \
    "no router M1 wire widens a cell pin's M1 arm on both sides[summary $widening]"
}

# Verdict
if {$failures > 0} {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: all checks passed"
exit 0
