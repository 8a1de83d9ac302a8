# Pin placement

proc pin_slots {block tech layers axis low high step} {
  set slots {}
  foreach name $layers {
    set grid [$block findTrackGrid [$tech findLayer $name]]
    if {$axis eq "y"} {
      set coords [$grid getGridY]
    } else {
      set coords [$grid getGridX]
    }
    set index 0
    foreach coord $coords {
      if {$coord >= $low && $coord <= $high && $index % $step == 0} {
        lappend slots [list $coord $name]
      }
      incr index
    }
  }
  return [lsort -integer -index 0 $slots]
}

proc spread {slots count} {
  set total [llength $slots]
  if {$total < $count} {
    error "$count pins do not fit into $total pin slots"
  }
  set chosen {}
  for {set i 0} {$i < $count} {incr i} {
    set index [expr {$count == 1 ? $total / 2 : round($i * ($total - 1.0) / ($count - 1))}]
    lappend chosen [lindex $slots $index]
  }
  return $chosen
}

proc centred {slots count centre} {
  set total [llength $slots]
  if {$total < $count} {
    error "$count pins do not fit into $total pin slots"
  }
  set nearest 0
  set best Inf
  for {set i 0} {$i < $total} {incr i} {
    set distance [expr {abs([lindex $slots $i 0] - $centre)}]
    if {$distance < $best} {
      set best $distance
      set nearest $i
    }
  }
  set first [expr {max(0, min($total - $count, $nearest - $count / 2))}]
  return [lrange $slots $first [expr {$first + $count - 1}]]
}

proc place_on_edge {names slots edge} {
  global dbu die_width die_height pin_length tech
  set inset [expr {$pin_length / 2}]
  foreach name $names slot $slots {
    lassign $slot coord layer
    set position [expr {double($coord) / $dbu}]
    set width [expr {double([[$tech findLayer $layer] getWidth]) / $dbu}]
    switch $edge {
      west  { set location [list $inset $position] }
      east  { set location [list [expr {$die_width - $inset}] $position] }
      south { set location [list $position $inset] }
      north { set location [list $position [expr {$die_height - $inset}]] }
    }
    if {$edge in {west east}} {
      set size [list $pin_length $width]
    } else {
      set size [list $width $pin_length]
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
  }
}

proc bus_bits {block pattern} {
  set names {}
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

set width_dbu [expr {round($die_width * $dbu)}]
set height_dbu [expr {round($die_height * $dbu)}]
set keepout_dbu [expr {round($pin_corner_keepout * $dbu)}]
set band_low [expr {round(($core_y0 + max($bank_height, $ram_height)) * $dbu)}]
set band_count 32
set container_count 32

# West edge: metadata and valid just below the bands, next to the profile macros
set meta_names [concat [bus_bits $block hv_meta*] [bus_bits $block hv_valid]]
set west_slots [pin_slots $block $tech $pin_layers_ew y $keepout_dbu [expr {$band_low - 1}] $pin_track_step]
set meta_slots [lrange $west_slots end-[expr {[llength $meta_names] - 1}] end]
place_on_edge $meta_names $meta_slots west
set band_high [expr {$height_dbu - $keepout_dbu}]

# Bit-major bands: bit j of every container shares band j on both edges
set band_step [expr {double($band_high - $band_low) / $band_count}]
for {set bit 0} {$bit < $band_count} {incr bit} {
  set low [expr {round($band_low + $bit * $band_step)}]
  set high [expr {round($band_low + ($bit + 1) * $band_step) - 1}]
  set west_names {}
  for {set container 0} {$container < $container_count} {incr container} {
    lappend west_names "hv_data\[[expr {32 * $container + $bit}]\]"
  }
  set slots [pin_slots $block $tech $pin_layers_ew y $low $high $pin_track_step]
  if {[llength $slots] < $container_count} {
    set slots [pin_slots $block $tech $pin_layers_ew y $low $high 1]
  }
  place_on_edge $west_names [spread $slots $container_count] west
  set east_names {}
  for {set slot 0} {$slot < $slot_count} {incr slot} {
    lappend east_names "flit_data\[[expr {32 * $slot + $bit}]\]"
  }
  place_on_edge $east_names [spread $slots $slot_count] east
}

# North edge, middle: AXI with its clock and reset in the middle of the group
set axi_names [bus_bits $block s_axi_*]
set half [expr {[llength $axi_names] / 2}]
set north_names [concat [lrange $axi_names 0 [expr {$half - 1}]] cfg_clk cfg_rst_n \
  [lrange $axi_names $half end]]
set edge_slots [pin_slots $block $tech $pin_layers_ns x $keepout_dbu [expr {$width_dbu - $keepout_dbu}] \
  $pin_track_step]
place_on_edge $north_names [centred $edge_slots [llength $north_names] [expr {$width_dbu / 2}]] north

# South edge, middle: clock, reset and scan in the bank channel nearest the middle
set south_centre [expr {$die_width / 2}]
set best Inf
foreach box [lrange $channels 1 end] {
  set centre [expr {([lindex $box 0] + [lindex $box 2]) / 2}]
  if {abs($centre - $die_width / 2) < $best} {
    set best [expr {abs($centre - $die_width / 2)}]
    set south_centre $centre
  }
}
set scan_names {}
foreach in_name [bus_bits $block scan_in*] out_name [bus_bits $block scan_out*] {
  lappend scan_names $in_name $out_name
}
set half [expr {[llength $scan_names] / 2}]
set south_names [concat [lrange $scan_names 0 [expr {$half - 1}]] rst_n clk scan_en \
  [lrange $scan_names $half end]]
place_on_edge $south_names [centred $edge_slots [llength $south_names] [expr {round($south_centre * $dbu)}]] south

# East edge: headers and valid below the bands, where release 1.0 has them
# Release 1.0 left these to the pin placer, which put them where their wires were shortest
# and out of the band rows. Its pin table now holds them in place, so that every later
# layout of either grade has its pins where the die expects them.
set pin_table [open $released_pin_table]
set placed 0
foreach line [split [read $pin_table] \n] {
  if {$line eq "" || [string match "#*" $line] || [string match "port,*" $line]} {
    continue
  }
  lassign [split $line ,] name direction edge layer x y
  if {$edge ne "east" || round($y * $dbu) >= $band_low} {
    continue
  }
  # Draw the shape from the table in database units, since a pin of odd length has its
  # centre between two units and would leave the edge by one
  set layer_object [$tech findLayer $layer]
  set half_width [expr {[$layer_object getWidth] / 2}]
  set edge [expr {round($die_width * $dbu)}]
  set length [expr {round(2 * ($die_width - $x) * $dbu)}]
  set centre [expr {round($y * $dbu)}]
  set bterm [$block findBTerm $name]
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer_object [expr {$edge - $length}] [expr {$centre - $half_width}] \
    $edge [expr {$centre + $half_width}]
  $bpin setPlacementStatus PLACED
  incr placed
}
close $pin_table
puts "Placed $placed east pins below the bands from $released_pin_table"

# Stop on a port that has no pin
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$bterm getBPins]] == 0 || [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no pin: the pin table $released_pin_table does not hold it"
  }
}
