# Final hold repair, fill and views

set stage_input [file join $::env(FLOW_BUILD) 9_repair.odb]
set stage_corners {slow fast}
set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]

set_routing_layers -signal $signal_layers -clock $clock_layers
set drc_report [file join $report_dir final_drc.rpt]

# Repair hold once more on freshly extracted wires and route the changes
# The session that made the last changes timed the changed nets on estimates only.
time_on_wires extract_wires [file join $build_dir 9_repair.spef]
global_route -start_incremental
# Hold is repaired only where it fails, since the repair also pads the ends that meet it
# narrowly, with up to 0.6% of the cell area a call.
if {[worst_slack -min] < $hold_margin} {
  repair_timing -hold -hold_margin $hold_margin
}
join_fences
detailed_placement
global_route -end_incremental
set violations [route_changes $drc_report]
puts "Detailed route left $violations violations after the repairs"
if {$violations > 0} {
  error "$violations routing violations are left, see $drc_report"
}

# Find router wires on M1 that cross a pin's M1 shape at right angles
# Such a wire, with the pin, puts M1 past all four sides of the cell's V0 under the pin,
# which the rule V0.M1.AUX.3 forbids (run r09 found one). Collinear pieces of a net's
# wire are joined first, since the router draws a jog as several segments.
proc m1_pin_crossings {block} {
  set crossing {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net getSigType] in {POWER GROUND} || $wire eq "NULL"} {
      continue
    }
    set pieces {}
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    set shape [odb::dbShape]
    while {[$shapes next $shape]} {
      if {![$shape isVia] && [[$shape getTechLayer] getName] eq "M1"} {
        lappend pieces [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
    if {![llength $pieces]} {
      continue
    }
    set wires {}
    foreach piece [lsort -integer -index 1 [lsort -integer -index 0 $pieces]] {
      lassign $piece x0 y0 x1 y1
      set joined 0
      for {set i 0} {$i < [llength $wires]} {incr i} {
        lassign [lindex $wires $i] a0 b0 a1 b1
        if {$a0 == $x0 && $a1 == $x1 && $y0 <= $b1 && $b0 <= $y1} {
          lset wires $i [list $a0 [expr {min($b0, $y0)}] $a1 [expr {max($b1, $y1)}]]
          set joined 1
          break
        }
        if {$b0 == $y0 && $b1 == $y1 && $x0 <= $a1 && $a0 <= $x1} {
          lset wires $i [list [expr {min($a0, $x0)}] $b0 [expr {max($a1, $x1)}] $b1]
          set joined 1
          break
        }
      }
      if {!$joined} {
        lappend wires $piece
      }
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set transform [[$iterm getInst] getTransform]
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
          if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M1"} {
            set rect [odb::Rect]
            $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            $transform apply $rect
            lappend pins [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
          }
        }
      }
    }
    foreach wire_box $wires {
      lassign $wire_box wx0 wy0 wx1 wy1
      set upright [expr {$wy1 - $wy0 > $wx1 - $wx0}]
      foreach pin_box $pins {
        lassign $pin_box px0 py0 px1 py1
        if {$wx0 >= $px1 || $px0 >= $wx1 || $wy0 >= $py1 || $py0 >= $wy1} {
          continue
        }
        if {$upright && $py1 - $py0 < $px1 - $px0 && $wy0 < $py0 && $wy1 > $py1 ||
            !$upright && $px1 - $px0 < $py1 - $py0 && $wx0 < $px0 && $wx1 > $px1} {
          lappend crossing $net
        }
      }
    }
  }
  return [lsort -unique $crossing]
}

# Route those nets again from M2 up
set crossing_nets [m1_pin_crossings $block]
puts "[llength $crossing_nets] nets cross a pin on M1: [lmap net $crossing_nets {$net getName}]"
if {[llength $crossing_nets]} {
  lassign [split $signal_layers -] bottom_layer top_layer
  set_routing_layers -signal M2-$top_layer -clock $clock_layers
  global_route -start_incremental
  foreach net $crossing_nets {
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental
  detailed_route -output_drc $drc_report -bottom_routing_layer M2 -top_routing_layer $top_layer -verbose 1
  set violations [detailed_route_num_drvs]
  set left [m1_pin_crossings $block]
  puts "Routed them again: $violations violations, [llength $left] nets still cross a pin on M1"
  if {$violations > 0 || [llength $left] > 0} {
    error "routing the M1 crossings again left $violations violations and [llength $left] crossings"
  }
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

# Fill the rows and tie the new cells to the supplies
filler_placement $filler_cells
global_connect
check_placement

# Save the layout
write_db [file join $build_dir final.odb]
write_def [file join $build_dir final.def]

# Write the netlist without and with the physical cells
set physical_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
      lappend physical_masters [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_masters [file join $build_dir final.v]
write_verilog -include_pwr_gnd [file join $build_dir final_physical.v]
