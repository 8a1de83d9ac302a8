# Power grid

set stage_input [file join $::env(FLOW_BUILD) 2_floorplan.odb]
source [file join [file dirname [info script]] load.tcl]

# Connect supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Phase the M5 straps against the reserved M7 tracks
# Each M5 to M8 via stack leaves a pad on M7 at the strap's west edge. That edge is put on
# the first free track after a reserved one, and the strap period is a multiple of the
# reservation period, so every pad stays a full spacing away from the reserved tracks.
set reserved [$tech findLayer $reserved_layer]
set reserved_x [lindex [[$block findTrackGrid $reserved] getGridX] 0]
set reserved_pitch [$reserved getPitchX]
set reserved_period [expr {$reserved_track_step * $reserved_pitch}]
set strap_period [expr {round($m5_strap_pitch * $dbu / $reserved_period) * $reserved_period}]
set core [$block getCoreArea]
set strap_edge [expr {$reserved_x + $reserved_pitch}]
while {$strap_edge < [$core xMin] + $strap_period / 4} {
  incr strap_edge $reserved_period
}
set m5_pitch [expr {double($strap_period) / $dbu}]
set m5_offset [expr {double($strap_edge - [$core xMin]) / $dbu}]
set m5_spacing [expr {$m5_pitch / 2 - $m5_strap_width}]

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -pitch $m5_pitch -spacing $m5_spacing \
  -offset $m5_offset
add_pdn_stripe -grid core -layer M8 -width $m8_strap_width -pitch $m8_strap_pitch -offset $m8_strap_offset
add_pdn_stripe -grid core -layer M9 -width $m9_strap_width -pitch $m9_strap_pitch \
  -offset [expr {$m9_strap_pitch / 4}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# Hold the M5 to M8 stacks to a few rows of cuts. Filling the 1 um width of each M8
# strap, they blocked 14 M6 tracks at every M5 strap, and global routing overflowed in
# the gcell rows under the M8 straps.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch $via67_cut_pitch -ongrid $reserved_layer \
  -max_rows $via58_rows
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $via89_cut_pitch

# Macro grids
# Each macro gets its own M5 straps, phased like the core's against the reserved tracks, to
# carry its current from the M4 pins up to the M8 straps that cross it.
set macro_index 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set edge [expr {$reserved_x + $reserved_pitch}]
  while {$edge < [$box xMin] + $reserved_pitch} {
    incr edge $reserved_period
  }
  set grid_name macro_$macro_index
  define_pdn_grid -name $grid_name -voltage_domains CORE -macro -halo 0 \
    -instances [list "^[regsub -all {[][\\.()*+?^$|{}]} [$inst getName] {\\&}]\$"]
  add_pdn_stripe -grid $grid_name -layer M5 -width $macro_strap_width -pitch $macro_strap_pitch \
    -spacing [expr {$macro_strap_pitch / 2 - $macro_strap_width}] -offset [expr {double($edge - [$box xMin]) / $dbu}]
  add_pdn_connect -grid $grid_name -layers {M4 M5}
  # As in the core grid, a few rows of cuts: a stack across the whole M8 strap leaves an M6
  # pad 1.57 um tall, over the deck's largest M6 width of 0.64 um (rule M6.W.2).
  add_pdn_connect -grid $grid_name -layers {M5 M8} -cut_pitch $via67_cut_pitch -ongrid $reserved_layer \
    -max_rows $macro_via58_rows
  incr macro_index
}

# Lift the reservation while the grid is built
# pdngen drops every stacked via near a routing blockage, even one that clears it, so the
# blockages are put back unchanged once the grid stands and checked against below.
set reserved_boxes {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $reserved} {
    lappend reserved_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbObstruction_destroy $obstruction
  }
}
pdngen
foreach box $reserved_boxes {
  odb::dbObstruction_create $block $reserved {*}$box
}

# Check the grid
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

# Keep supply shapes a full spacing off the reserved tracks
set half_width [expr {[$reserved getWidth] / 2}]
set clearance [$reserved getSpacing]
set shapes 0
set clashes 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      set spans {}
      if {[$wire isVia]} {
        set via [$wire getBlockVia]
        if {$via eq "NULL"} {
          set via [$wire getTechVia]
        }
        set centre [expr {([$wire xMin] + [$wire xMax]) / 2}]
        foreach via_box [$via getBoxes] {
          if {[$via_box getTechLayer] eq $reserved} {
            lappend spans [list [expr {$centre + [$via_box xMin]}] [expr {$centre + [$via_box xMax]}]]
          }
        }
      } elseif {[$wire getTechLayer] eq $reserved} {
        lappend spans [list [$wire xMin] [$wire xMax]]
      }
      foreach span $spans {
        lassign $span x0 x1
        incr shapes
        set track [expr {$reserved_x + round(double(($x0 + $x1) / 2 - $reserved_x) / $reserved_period) * $reserved_period}]
        foreach nearby [list [expr {$track - $reserved_period}] $track [expr {$track + $reserved_period}]] {
          if {$x0 < $nearby + $half_width + $clearance && $x1 > $nearby - $half_width - $clearance} {
            incr clashes
          }
        }
      }
    }
  }
}
if {$clashes > 0} {
  error "$clashes of $shapes supply shapes on $reserved_layer lie on or beside a reserved track"
}
puts "None of $shapes supply shapes on $reserved_layer lies on or beside a reserved track"

# Write the feed points for sign-off
# One point a net every source_pitch in x and y, each where an M8 strap of the net crosses
# an M9 strap of the net. A point between two M8 straps feeds the grid through the M9
# strap alone, which dropped up to 20 mV along it in sign-off's analysis.
proc strap_centres {block net_name layer axis} {
  set centres {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [$wire getTechLayer] eq $layer} {
        if {$axis eq "x"} {
          lappend centres [expr {([$wire xMin] + [$wire xMax]) / 2}]
        } else {
          lappend centres [expr {([$wire yMin] + [$wire yMax]) / 2}]
        }
      }
    }
  }
  return [lsort -integer -unique $centres]
}

proc nearest {values target} {
  set best [lindex $values 0]
  foreach value $values {
    if {abs($value - $target) < abs($best - $target)} {
      set best $value
    }
  }
  return $best
}

# Snap a row of targets to straps and require them exactly a feed pitch apart
proc feed_line {straps low high pitch net_name axis} {
  set line {}
  for {set target [expr {$low + $pitch / 2}]} {$target < $high} {incr target $pitch} {
    lappend line [nearest $straps $target]
  }
  foreach first [lrange $line 0 end-1] second [lrange $line 1 end] {
    if {$second - $first != $pitch} {
      error "$net_name feed points in $axis at $first and $second are not $pitch apart:\
        the strap pitches must divide the feed pitch"
    }
  }
  return $line
}

set source_file [file join $build_dir power_sources.toml]
set out [open $source_file w]
puts $out "# Generated by flow/3_pdn.tcl: IR feed points where the M8 and M9 straps of a net cross,"
puts $out "# one a net every $source_pitch um in x and y"
puts $out "\[power\]"
set pitch [expr {round($source_pitch * $dbu)}]
foreach net_name {VDD VSS} {
  set columns [feed_line [strap_centres $block $net_name [$tech findLayer M9] x] \
    [$core xMin] [$core xMax] $pitch $net_name x]
  set rows [feed_line [strap_centres $block $net_name [$tech findLayer M8] y] \
    [$core yMin] [$core yMax] $pitch $net_name y]
  set points {}
  foreach x $columns {
    foreach y $rows {
      lappend points [format {["M9", %.3f, %.3f]} [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
  }
  puts $out "sources.$net_name = \[[join $points {, }]\]"
}
close $out
puts "Wrote $source_file"

# Report and save
report_stage 3_pdn
write_db [file join $build_dir 3_pdn.odb]
write_def [file join $build_dir 3_pdn.def]
