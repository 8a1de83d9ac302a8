# Abstract view of the routed block

source [file join [file dirname [info script]] .. flow settings.tcl]
set lef_file $::env(ABSTRACT_LEF)
set source_name [file tail $::env(ABSTRACT_DB)]

read_db $::env(ABSTRACT_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
if {[$die xMin] != 0 || [$die yMin] != 0} {
  error "the die does not start at the origin"
}
set width [$die xMax]
set height [$die yMax]

proc um {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}

proc rect_line {rect} {
  lassign $rect x0 y0 x1 y1
  return "RECT [um $x0] [um $y0] [um $x1] [um $y1] ;"
}

# Collect the signal pins
# Clock ports carry SIGNAL on the port and CLOCK on their net, so the net decides.
set pins {}
set pin_boxes [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set use [$bterm getSigType]
  if {[$bterm getNet] ne "NULL" && [[$bterm getNet] getSigType] eq "CLOCK"} {
    set use CLOCK
  }
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      lappend shapes [list $layer $rect]
      dict lappend pin_boxes $layer $rect
    }
  }
  if {[llength $shapes] == 0} {
    error "port $name has no pin shape"
  }
  lappend pins [list $name [$bterm getIoType] $use $shapes]
}
set pins [lsort -dictionary -index 0 $pins]
puts "write_abstract: [llength $pins] signal pins"

# Collect the supply straps and every other shape on M8 and M9
set top_layers {M8 M9}
set straps [dict create VDD {} VSS {}]
set top_shapes {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        set via [$wire getBlockVia]
        if {$via eq "NULL"} {
          set via [$wire getTechVia]
        }
        set origin_x [expr {[$wire xMin] - [[$via getBBox] xMin]}]
        set origin_y [expr {[$wire yMin] - [[$via getBBox] yMin]}]
        foreach box [$via getBoxes] {
          if {[[$box getTechLayer] getName] in $top_layers} {
            lappend top_shapes [list [[$box getTechLayer] getName] \
              [list [expr {$origin_x + [$box xMin]}] [expr {$origin_y + [$box yMin]}] \
                [expr {$origin_x + [$box xMax]}] [expr {$origin_y + [$box yMax]}]]]
          }
        }
        continue
      }
      set layer [[$wire getTechLayer] getName]
      if {$layer ni $top_layers} {
        continue
      }
      set rect [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      if {[$net getName] in {VDD VSS} && [$wire getWireShapeType] eq "STRIPE"} {
        dict lappend straps [$net getName] [list $layer $rect]
      } else {
        lappend top_shapes [list $layer $rect]
      }
    }
  }
}
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {![$shape isVia] && [[$shape getTechLayer] getName] in $top_layers} {
      lappend top_shapes [list [[$shape getTechLayer] getName] \
        [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
    }
  }
}
foreach net_name {VDD VSS} {
  if {[llength [dict get $straps $net_name]] == 0} {
    error "no M8 or M9 strap of $net_name"
  }
  dict set straps $net_name [lsort -unique [dict get $straps $net_name]]
}

# Keep the shapes that no strap holds
set obstructions [dict create]
foreach item $top_shapes {
  lassign $item layer rect
  lassign $rect x0 y0 x1 y1
  set held 0
  foreach net_name {VDD VSS} {
    foreach strap [dict get $straps $net_name] {
      lassign $strap strap_layer strap_rect
      lassign $strap_rect sx0 sy0 sx1 sy1
      if {$strap_layer eq $layer && $x0 >= $sx0 && $y0 >= $sy0 && $x1 <= $sx1 && $y1 <= $sy1} {
        set held 1
        break
      }
    }
    if {$held} {
      break
    }
  }
  if {!$held} {
    dict lappend obstructions $layer $rect
  }
}
foreach layer $top_layers {
  if {[dict exists $obstructions $layer]} {
    dict set obstructions $layer [lsort -unique [dict get $obstructions $layer]]
  }
  set strap_count 0
  foreach net_name {VDD VSS} {
    incr strap_count [llength [lsearch -all -index 0 [dict get $straps $net_name] $layer]]
  }
  set left [expr {[dict exists $obstructions $layer] ? [llength [dict get $obstructions $layer]] : 0}]
  puts "write_abstract: $layer has $strap_count supply straps and $left shapes outside them"
}

# Find the edge that a pin shape touches
proc edge_of {rect} {
  global width height
  lassign $rect x0 y0 x1 y1
  if {$x0 == 0} {
    return west
  } elseif {$x1 == $width} {
    return east
  } elseif {$y0 == 0} {
    return south
  } elseif {$y1 == $height} {
    return north
  }
  return inside
}

# Split a band along an edge into pieces that keep clear of the notches
# Each piece is {along_low along_high depth_low depth_high}. Where notches overlap, the
# deepest one decides, and neighbouring pieces of the same depth are joined.
proc band_pieces {notches low high band_depth} {
  set cuts [list $low $high]
  foreach notch $notches {
    lassign $notch start end
    lappend cuts [expr {max($low, min($high, $start))}] [expr {max($low, min($high, $end))}]
  }
  set cuts [lsort -integer -unique $cuts]
  set notches [lsort -integer -index 0 $notches]
  set pieces {}
  foreach a [lrange $cuts 0 end-1] b [lrange $cuts 1 end] {
    set cleared 0
    foreach notch $notches {
      lassign $notch start end depth
      if {$start > $a} {
        break
      }
      if {$end >= $b} {
        set cleared [expr {max($cleared, $depth)}]
      }
    }
    if {$cleared >= $band_depth} {
      continue
    }
    if {[llength $pieces] > 0 && [lindex $pieces end 1] == $a && [lindex $pieces end 2] == $cleared} {
      lset pieces end 1 $b
    } else {
      lappend pieces [list $a $b $cleared $band_depth]
    }
  }
  return $pieces
}

# Turn a span along an edge and a span of depth into a rectangle
proc edge_rect {edge along_low along_high depth_low depth_high} {
  global width height
  switch $edge {
    west  { return [list $depth_low $along_low $depth_high $along_high] }
    east  { return [list [expr {$width - $depth_high}] $along_low [expr {$width - $depth_low}] $along_high] }
    south { return [list $along_low $depth_low $along_high $depth_high] }
    north { return [list $along_low [expr {$height - $depth_high}] $along_high [expr {$height - $depth_low}]] }
  }
}

# Obstruct M1 to M6 over the block, with notches at the pins
foreach level {1 2 3 4 5 6} {
  set layer M$level
  set spacing [[$tech findLayer $layer] getSpacing]
  set notches [dict create west {} east {} south {} north {}]
  set depth [dict create west 0 east 0 south 0 north 0]
  if {[dict exists $pin_boxes $layer]} {
    foreach rect [dict get $pin_boxes $layer] {
      lassign $rect x0 y0 x1 y1
      set edge [edge_of $rect]
      switch $edge {
        west - east {
          set notch [list [expr {$y0 - $spacing}] [expr {$y1 + $spacing}] [expr {$x1 - $x0}]]
        }
        south - north {
          set notch [list [expr {$x0 - $spacing}] [expr {$x1 + $spacing}] [expr {$y1 - $y0}]]
        }
        default {
          error "pin shape $rect on $layer touches no edge of the block"
        }
      }
      dict lappend notches $edge $notch
      dict set depth $edge [expr {max([dict get $depth $edge], [lindex $notch 2])}]
    }
  }

  # Fill the middle, then the bands along the edges that have pins
  # Each pin leaves a notch as deep as the pin and a layer spacing wider on both sides, so
  # that a wire of the die can reach the pin from outside the block without meeting an
  # obstruction. The obstruction meets the pin's inner end, where the block's own wire goes on.
  set west_depth [dict get $depth west]
  set east_depth [dict get $depth east]
  set rects [list [list $west_depth [dict get $depth south] \
    [expr {$width - $east_depth}] [expr {$height - [dict get $depth north]}]]]
  foreach edge {west east south north} {
    set band_depth [dict get $depth $edge]
    if {$band_depth == 0} {
      continue
    }
    if {$edge in {west east}} {
      set low 0
      set high $height
    } else {
      set low $west_depth
      set high [expr {$width - $east_depth}]
    }
    foreach notch [dict get $notches $edge] {
      if {[lindex $notch 1] <= $low || [lindex $notch 0] >= $high} {
        error "pin notch $notch on $layer lies off the $edge band"
      }
    }
    foreach piece [band_pieces [dict get $notches $edge] $low $high $band_depth] {
      lappend rects [edge_rect $edge {*}$piece]
    }
  }
  dict set obstructions $layer $rects
  puts "write_abstract: $layer obstructed in [llength $rects] rectangles"
}

# Leave every reserved M7 track open with its spacing, and obstruct the tracks between
# The reserved tracks are counted from the first M7 track at the west edge. Each one must
# also carry the layout's full-height routing blockage, or the reservation is not the
# one that routing kept to.
set reserved [$tech findLayer $reserved_layer]
set grid_x [[$block findTrackGrid $reserved] getGridX]
set half_width [expr {[$reserved getWidth] / 2}]
set keepout [expr {$half_width + [$reserved getSpacing]}]
set blocked [dict create]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $reserved && [$box yMin] <= 0 && [$box yMax] >= $height} {
    dict set blocked [expr {([$box xMin] + [$box xMax]) / 2}] [list [$box xMin] [$box xMax]]
  }
}
set open_tracks {}
set index 0
foreach x $grid_x {
  if {$index % $reserved_track_step == 0} {
    if {![dict exists $blocked $x] || [lindex [dict get $blocked $x] 0] > $x - $half_width
        || [lindex [dict get $blocked $x] 1] < $x + $half_width} {
      error "reserved $reserved_layer track at x [um $x] has no full-height routing blockage"
    }
    lappend open_tracks $x
  }
  incr index
}
set rects {}
set cursor 0
foreach x $open_tracks {
  if {$x - $keepout > $cursor} {
    lappend rects [list $cursor 0 [expr {$x - $keepout}] $height]
  }
  set cursor [expr {$x + $keepout}]
}
if {$cursor < $width} {
  lappend rects [list $cursor 0 $width $height]
}
dict set obstructions $reserved_layer $rects
puts "write_abstract: $reserved_layer has [llength $open_tracks] reserved tracks of [llength $grid_x] left open,\
  the rest obstructed in [llength $rects] rectangles"

# Write the LEF
file mkdir [file dirname $lef_file]
set out [open $lef_file.new w]
puts $out "# Abstract of [$block getName], generated by scripts/write_abstract.tcl from the routed layout"
puts $out "# ($source_name). The hand-off manifest names the run and commit. Run make handoff-abstract"
puts $out "# again instead of editing it."
puts $out "VERSION 5.8 ;"
puts $out "BUSBITCHARS \"\[\]\" ;"
puts $out "DIVIDERCHAR \"/\" ;"
puts $out ""
puts $out "MACRO [$block getName]"
puts $out "  CLASS BLOCK ;"
puts $out "  ORIGIN 0 0 ;"
puts $out "  FOREIGN [$block getName] 0 0 ;"
puts $out "  SIZE [um $width] BY [um $height] ;"
foreach pin $pins {
  lassign $pin name direction use shapes
  puts $out "  PIN $name"
  puts $out "    DIRECTION $direction ;"
  puts $out "    USE $use ;"
  puts $out "    PORT"
  foreach item $shapes {
    lassign $item layer rect
    puts $out "      LAYER $layer ;"
    puts $out "        [rect_line $rect]"
  }
  puts $out "    END"
  puts $out "  END $name"
}
foreach net_name {VDD VSS} use {POWER GROUND} {
  puts $out "  PIN $net_name"
  puts $out "    DIRECTION INOUT ;"
  puts $out "    USE $use ;"
  puts $out "    PORT"
  foreach layer $top_layers {
    set rects [lmap item [dict get $straps $net_name] {
      expr {[lindex $item 0] eq $layer ? [lindex $item 1] : [continue]}
    }]
    if {[llength $rects] == 0} {
      continue
    }
    puts $out "      LAYER $layer ;"
    foreach rect $rects {
      puts $out "        [rect_line $rect]"
    }
  }
  puts $out "    END"
  puts $out "  END $net_name"
}
puts $out "  OBS"
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  if {![dict exists $obstructions $layer] || [llength [dict get $obstructions $layer]] == 0} {
    continue
  }
  puts $out "    LAYER $layer ;"
  foreach rect [dict get $obstructions $layer] {
    puts $out "      [rect_line $rect]"
  }
}
puts $out "  END"
puts $out "END [$block getName]"
puts $out ""
puts $out "END LIBRARY"
close $out
file rename -force $lef_file.new $lef_file
puts "write_abstract: wrote $lef_file"
