# Abstract view check

set settings_file [file join [file dirname [info script]] .. flow settings.tcl]
if {[info exists ::env(CHECK_SETTINGS)]} {
  set settings_file $::env(CHECK_SETTINGS)
}
source $settings_file
set lef_file $::env(CHECK_ABSTRACT_LEF)
set db_file $::env(CHECK_ABSTRACT_DB)

set checks 0
set failures 0
proc check {passed message} {
  global checks failures
  incr checks
  if {$passed} {
    puts "pass  $message"
  } else {
    puts "FAIL  $message"
    incr failures
  }
}

proc summary {items} {
  if {[llength $items] == 0} {
    return ""
  }
  set more [expr {[llength $items] > 5 ? " and [expr {[llength $items] - 5}] more" : ""}]
  return ": [join [lrange $items 0 4] {, }]$more"
}

proc um {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}

proc rect_text {rect} {
  return "([join [lmap value $rect {um $value}] { }])"
}

# Reservation of the specification (Plan of hv_slicer: Layers)
# The abstract is held to this figure, not to the settings that built it, so that a
# setting moved away from it fails here whatever layout and abstract it gives.
set target_reserved_layer M7
set target_track_step 3
check [expr {$reserved_layer eq $target_reserved_layer}] \
  "setting reserved_layer $reserved_layer equals the specification's $target_reserved_layer"
check [expr {$reserved_track_step == $target_track_step}] \
  "setting reserved_track_step $reserved_track_step equals the specification's $target_track_step"

# Read the routed layout
puts "Reading $db_file"
read_db $db_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [$die xMax]
set height [$die yMax]

# LEF reader
# It takes the statements of a block abstract and nothing else: any other keyword, a
# missing value or a number off the database grid stops the check.
proc lef_tokens {path} {
  set channel [open $path]
  set tokens {}
  set line_number 0
  while {[gets $channel line] >= 0} {
    incr line_number
    set hash [string first # $line]
    if {$hash >= 0} {
      set line [string range $line 0 [expr {$hash - 1}]]
    }
    foreach word [regexp -all -inline {\S+} $line] {
      lappend tokens [list $word $line_number]
    }
  }
  close $channel
  return $tokens
}

proc lef_next {} {
  upvar #0 lef_list tokens lef_index index lef_line line
  if {$index >= [llength $tokens]} {
    error "unexpected end of file after line $line"
  }
  lassign [lindex $tokens $index] word line
  incr index
  return $word
}

proc lef_expect {expected} {
  global lef_line
  set word [lef_next]
  if {$word ne $expected} {
    error "line $lef_line: expected $expected, found $word"
  }
}

proc lef_number {} {
  global lef_line dbu
  set word [lef_next]
  if {![string is double -strict $word]} {
    error "line $lef_line: expected a number, found $word"
  }
  set scaled [expr {$word * $dbu}]
  set value [expr {round($scaled)}]
  if {abs($scaled - $value) > 1e-6} {
    error "line $lef_line: $word is off the database grid"
  }
  return $value
}

proc lef_word {} {
  global lef_line
  set word [lef_next]
  if {$word eq ";"} {
    error "line $lef_line: missing value before ;"
  }
  return $word
}

# Read LAYER and RECT statements up to END, as a list of {layer rect}
proc lef_geometry {} {
  global lef_line
  set shapes {}
  set layer ""
  while {1} {
    set word [lef_next]
    switch -- $word {
      LAYER {
        set layer [lef_word]
        lef_expect ";"
      }
      RECT {
        if {$layer eq ""} {
          error "line $lef_line: RECT before any LAYER"
        }
        set rect [list [lef_number] [lef_number] [lef_number] [lef_number]]
        lef_expect ";"
        lassign $rect x0 y0 x1 y1
        if {$x0 >= $x1 || $y0 >= $y1} {
          error "line $lef_line: empty or inverted rectangle"
        }
        lappend shapes [list $layer $rect]
      }
      END {
        return $shapes
      }
      default {
        error "line $lef_line: unexpected $word in geometry"
      }
    }
  }
}

proc parse_lef {path} {
  global lef_list lef_index lef_line
  set lef_list [lef_tokens $path]
  set lef_index 0
  set lef_line 0
  set lef [dict create macro "" pins {} obstructions {}]
  while {1} {
    set word [lef_next]
    switch -- $word {
      VERSION {
        lef_number
        lef_expect ";"
      }
      BUSBITCHARS - DIVIDERCHAR {
        dict set lef $word [lef_word]
        lef_expect ";"
      }
      MACRO {
        if {[dict get $lef macro] ne ""} {
          error "line $lef_line: a second MACRO"
        }
        set name [lef_word]
        dict set lef macro $name
        while {1} {
          set word [lef_next]
          switch -- $word {
            CLASS {
              dict set lef class [lef_word]
              lef_expect ";"
            }
            ORIGIN {
              dict set lef origin [list [lef_number] [lef_number]]
              lef_expect ";"
            }
            FOREIGN {
              dict set lef foreign [list [lef_word] [lef_number] [lef_number]]
              lef_expect ";"
            }
            SIZE {
              set size_x [lef_number]
              lef_expect BY
              dict set lef size [list $size_x [lef_number]]
              lef_expect ";"
            }
            PIN {
              set pin_name [lef_word]
              if {[dict exists $lef pins $pin_name]} {
                error "line $lef_line: pin $pin_name given twice"
              }
              set pin [dict create direction "" use "" shapes {}]
              while {1} {
                set word [lef_next]
                switch -- $word {
                  DIRECTION - USE {
                    dict set pin [string tolower $word] [lef_word]
                    lef_expect ";"
                  }
                  PORT {
                    dict set pin shapes [concat [dict get $pin shapes] [lef_geometry]]
                  }
                  END {
                    lef_expect $pin_name
                    break
                  }
                  default {
                    error "line $lef_line: unexpected $word in pin $pin_name"
                  }
                }
              }
              dict set lef pins $pin_name $pin
            }
            OBS {
              set obstructions [dict get $lef obstructions]
              foreach item [lef_geometry] {
                lassign $item layer rect
                dict lappend obstructions $layer $rect
              }
              dict set lef obstructions $obstructions
            }
            END {
              lef_expect $name
              break
            }
            default {
              error "line $lef_line: unexpected $word in macro $name"
            }
          }
        }
      }
      END {
        lef_expect LIBRARY
        if {$lef_index != [llength $lef_list]} {
          error "line $lef_line: text after END LIBRARY"
        }
        return $lef
      }
      default {
        error "line $lef_line: unexpected $word"
      }
    }
  }
}

puts "Reading $lef_file"
if {[catch {parse_lef $lef_file} lef]} {
  check 0 "LEF parsed: $lef"
  puts "check_abstract: the LEF cannot be read, nothing else was checked"
  exit 1
}
set lef_pins [dict get $lef pins]
set lef_obstructions [dict get $lef obstructions]
set rect_count 0
dict for {layer rects} $lef_obstructions {
  incr rect_count [llength $rects]
}
check [expr {[dict get $lef macro] ne ""}] \
  "LEF parsed: [dict size $lef_pins] pins, $rect_count obstruction rectangles on [dict size $lef_obstructions] layers"

# Macro header and size
check [expr {[dict get $lef macro] eq [$block getName]}] "macro named [dict get $lef macro], block [$block getName]"
check [expr {[dict exists $lef class] && [dict get $lef class] eq "BLOCK"}] "macro of CLASS BLOCK"
check [expr {[dict exists $lef origin] && [dict get $lef origin] eq {0 0} && [$die xMin] == 0 && [$die yMin] == 0}] \
  "ORIGIN 0 0, die at the origin"
set size [expr {[dict exists $lef size] ? [dict get $lef size] : {0 0}}]
check [expr {$size eq [list $width $height]}] \
  "SIZE [um [lindex $size 0]] BY [um [lindex $size 1]], die [um $width] x [um $height] um"

# Signal pins against the database
set db_pins [dict create]
foreach bterm [$block getBTerms] {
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
      lappend shapes [list [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    }
  }
  dict set db_pins [$bterm getName] [dict create direction [$bterm getIoType] use $use shapes [lsort $shapes]]
}
set missing {}
set moved {}
set kinds {}
dict for {name pin} $db_pins {
  if {![dict exists $lef_pins $name]} {
    lappend missing $name
    continue
  }
  set lef_pin [dict get $lef_pins $name]
  set lef_shapes [lsort [dict get $lef_pin shapes]]
  if {$lef_shapes ne [dict get $pin shapes]} {
    set shown [lindex $lef_shapes 0]
    lappend moved "$name at [lindex $shown 0] [rect_text [lindex $shown 1]],\
      database [lindex [dict get $pin shapes] 0 0] [rect_text [lindex [dict get $pin shapes] 0 1]]"
  }
  if {[dict get $lef_pin direction] ne [dict get $pin direction] || [dict get $lef_pin use] ne [dict get $pin use]} {
    lappend kinds "$name [dict get $lef_pin direction] [dict get $lef_pin use],\
      database [dict get $pin direction] [dict get $pin use]"
  }
}
set extra {}
foreach name [dict keys $lef_pins] {
  if {![dict exists $db_pins $name] && $name ni {VDD VSS}} {
    lappend extra $name
  }
}
check [expr {[llength $missing] == 0 && [llength $extra] == 0}] \
  "[dict size $db_pins] signal ports of the layout are pins of the LEF, and no other[summary [concat $missing $extra]]"
check [expr {[llength $moved] == 0}] "every signal pin on the layer and rectangle of the database[summary $moved]"
check [expr {[llength $kinds] == 0}] "every signal pin with the direction and USE of the database[summary $kinds]"

# Supply pins against the M8 and M9 straps
set supply_errors {}
foreach net_name {VDD VSS} use {POWER GROUND} {
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] in {M8 M9} && [$wire getWireShapeType] eq "STRIPE"} {
        lappend straps [list [[$wire getTechLayer] getName] [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]]
      }
    }
  }
  set straps [lsort -unique $straps]
  if {![dict exists $lef_pins $net_name]} {
    lappend supply_errors "$net_name missing"
    continue
  }
  set pin [dict get $lef_pins $net_name]
  if {[dict get $pin use] ne $use || [dict get $pin direction] ne "INOUT"} {
    lappend supply_errors "$net_name [dict get $pin direction] [dict get $pin use], expected INOUT $use"
  }
  if {[lsort -unique [dict get $pin shapes]] ne $straps || [llength $straps] == 0} {
    lappend supply_errors "$net_name has [llength [dict get $pin shapes]] shapes, the layout [llength $straps] M8 and M9 straps"
  }
  set bterm [$block findBTerm $net_name]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set item [list [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
      if {$item ni $straps} {
        lappend supply_errors "$net_name port shape [lindex $item 0] [rect_text [lindex $item 1]] is no strap"
      }
    }
  }
}
check [expr {[llength $supply_errors] == 0}] "VDD and VSS pins are their M8 and M9 straps[summary $supply_errors]"

# Coverage of a rectangle by a set of rectangles
proc subtract {rect cutter} {
  lassign $rect x0 y0 x1 y1
  lassign $cutter cx0 cy0 cx1 cy1
  if {$cx0 >= $x1 || $cx1 <= $x0 || $cy0 >= $y1 || $cy1 <= $y0} {
    return [list $rect]
  }
  set pieces {}
  if {$cy0 > $y0} {
    lappend pieces [list $x0 $y0 $x1 $cy0]
  }
  if {$cy1 < $y1} {
    lappend pieces [list $x0 $cy1 $x1 $y1]
  }
  set middle_y0 [expr {max($y0, $cy0)}]
  set middle_y1 [expr {min($y1, $cy1)}]
  if {$cx0 > $x0} {
    lappend pieces [list $x0 $middle_y0 $cx0 $middle_y1]
  }
  if {$cx1 < $x1} {
    lappend pieces [list $cx1 $middle_y0 $x1 $middle_y1]
  }
  return $pieces
}

proc covered {rect cutters} {
  set left [list $rect]
  foreach cutter $cutters {
    set next {}
    foreach piece $left {
      lappend next {*}[subtract $piece $cutter]
    }
    set left $next
    if {[llength $left] == 0} {
      return 1
    }
  }
  return 0
}

# Index the obstructions and pins of each layer in columns of two microns
set column [expr {2 * $dbu}]
set cover [dict create]
set largest [dict create]
proc add_cover {layer rect} {
  global cover largest column
  lassign $rect x0 y0 x1 y1
  for {set index [expr {$x0 / $column}]} {$index <= ($x1 - 1) / $column} {incr index} {
    dict lappend cover "$layer $index" $rect
  }
  set area [expr {wide($x1 - $x0) * ($y1 - $y0)}]
  if {![dict exists $largest $layer] || $area > [lindex [dict get $largest $layer] 1]} {
    dict set largest $layer [list $rect $area]
  }
}
dict for {layer rects} $lef_obstructions {
  foreach rect $rects {
    add_cover $layer $rect
  }
}
dict for {name pin} $lef_pins {
  foreach item [dict get $pin shapes] {
    add_cover {*}$item
  }
}

proc under_cover {layer rect} {
  global cover largest column
  if {![dict exists $largest $layer]} {
    return 0
  }
  lassign [lindex [dict get $largest $layer] 0] bx0 by0 bx1 by1
  lassign $rect x0 y0 x1 y1
  if {$x0 >= $bx0 && $y0 >= $by0 && $x1 <= $bx1 && $y1 <= $by1} {
    return 1
  }
  set cutters {}
  for {set index [expr {$x0 / $column}]} {$index <= ($x1 - 1) / $column} {incr index} {
    if {[dict exists $cover "$layer $index"]} {
      lappend cutters {*}[dict get $cover "$layer $index"]
    }
  }
  return [covered $rect [lsort -unique $cutters]]
}

# Reserved M7 tracks: the layout's blockages, and open in the LEF with their spacing
set reserved [$tech findLayer $target_reserved_layer]
set grid_x [[$block findTrackGrid $reserved] getGridX]
set half_width [expr {[$reserved getWidth] / 2}]
set keepout [expr {$half_width + [$reserved getSpacing]}]
set layout_blocked [dict create]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $reserved && [$box yMin] <= 0 && [$box yMax] >= $height} {
    dict set layout_blocked [expr {([$box xMin] + [$box xMax]) / 2}] 1
  }
}
set reserved_x {}
set used_x {}
set index 0
foreach x $grid_x {
  if {$index % $target_track_step == 0} {
    lappend reserved_x $x
  } else {
    lappend used_x $x
  }
  incr index
}
set unmarked [lmap x $reserved_x {expr {[dict exists $layout_blocked $x] ? [continue] : [um $x]}}]
set misplaced [lmap x $used_x {expr {[dict exists $layout_blocked $x] ? [um $x] : [continue]}}]
set first_track [lindex $grid_x 0]
check [expr {[llength $reserved_x] > 0 && $first_track >= 0 && $first_track < [$reserved getPitchX]
    && [llength $unmarked] == 0 && [llength $misplaced] == 0}] \
  "[llength $reserved_x] of [llength $grid_x] $target_reserved_layer tracks reserved, one in $target_track_step from the first\
    at the west edge (x [um $first_track]), each with the layout's full-height blockage and no other[summary [concat $unmarked $misplaced]]"

set m7_rects [expr {[dict exists $lef_obstructions $target_reserved_layer] ? [dict get $lef_obstructions $target_reserved_layer] : {}}]
set blocked {}
foreach rect $m7_rects {
  lassign $rect x0 y0 x1 y1
  set first [expr {max(0, int(ceil(double($x0 - $keepout - [lindex $grid_x 0]) / [$reserved getPitchX])))}]
  foreach x [lrange $grid_x $first end] {
    if {$x - $keepout >= $x1} {
      break
    }
    if {[lsearch -sorted -integer $reserved_x $x] >= 0 && $x0 < $x + $keepout && $x1 > $x - $keepout} {
      lappend blocked "x [um $x] under [rect_text $rect]"
    }
  }
}
check [expr {[llength $blocked] == 0}] \
  "no $target_reserved_layer obstruction within [um $keepout] um of a reserved track's centre[summary $blocked]"

# Used M7 tracks: obstructed over the whole block
set open_tracks {}
foreach x $used_x {
  if {![under_cover $target_reserved_layer [list [expr {$x - $half_width}] 0 [expr {$x + $half_width}] $height]]} {
    lappend open_tracks [um $x]
  }
}
check [expr {[llength $open_tracks] == 0}] \
  "every one of [llength $used_x] used $target_reserved_layer tracks obstructed over the whole block[summary $open_tracks]"

# Pins clear of the obstructions
set touched {}
dict for {name pin} $lef_pins {
  foreach item [dict get $pin shapes] {
    lassign $item layer rect
    if {![dict exists $lef_obstructions $layer]} {
      continue
    }
    lassign $rect x0 y0 x1 y1
    foreach obstruction [dict get $lef_obstructions $layer] {
      lassign $obstruction ox0 oy0 ox1 oy1
      if {$ox0 < $x1 && $ox1 > $x0 && $oy0 < $y1 && $oy1 > $y0} {
        lappend touched "$name on $layer"
        break
      }
    }
  }
}
check [expr {[llength $touched] == 0}] "no obstruction overlaps a pin of its layer[summary $touched]"

# Lower layers obstructed over the block, short of the pins' depth at its edges
set depth 0
dict for {name pin} $db_pins {
  foreach item [dict get $pin shapes] {
    lassign [lindex $item 1] x0 y0 x1 y1
    if {$x0 == 0 || $x1 == $width} {
      set depth [expr {max($depth, $x1 - $x0)}]
    } else {
      set depth [expr {max($depth, $y1 - $y0)}]
    }
  }
}
set inner [list $depth $depth [expr {$width - $depth}] [expr {$height - $depth}]]
set bare {}
foreach layer {M1 M2 M3 M4 M5 M6} {
  if {![under_cover $layer $inner]} {
    lappend bare $layer
  }
}
check [expr {[llength $bare] == 0}] "M1 to M6 obstructed over the block less [um $depth] um at its edges[summary $bare]"

# Every shape of the layout under an obstruction or a pin of its layer
puts "Walking the shapes of [llength [$block getNets]] nets"
set metal_layers {M1 M2 M3 M4 M5 M6 M7 M8 M9}
set counts [dict create]
set uncovered [dict create]
proc take_shape {net_name layer rect} {
  global metal_layers counts uncovered
  if {$layer ni $metal_layers} {
    return
  }
  dict incr counts $layer
  if {![under_cover $layer $rect]} {
    dict lappend uncovered $layer "$net_name [rect_text $rect]"
  }
}
proc take_via {net_name via origin_x origin_y} {
  foreach box [$via getBoxes] {
    take_shape $net_name [[$box getTechLayer] getName] [list [expr {$origin_x + [$box xMin]}] \
      [expr {$origin_y + [$box yMin]}] [expr {$origin_x + [$box xMax]}] [expr {$origin_y + [$box yMax]}]]
  }
}
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
foreach net [$block getNets] {
  set net_name [$net getName]
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        set via [$wire getBlockVia]
        if {$via eq "NULL"} {
          set via [$wire getTechVia]
        }
        take_via $net_name $via [expr {[$wire xMin] - [[$via getBBox] xMin]}] [expr {[$wire yMin] - [[$via getBBox] yMin]}]
      } else {
        take_shape $net_name [[$wire getTechLayer] getName] [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      take_via $net_name $via {*}[$shape getViaXY]
    } else {
      take_shape $net_name [[$shape getTechLayer] getName] [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
}
set reserved_count [expr {[dict exists $counts $target_reserved_layer] ? [dict get $counts $target_reserved_layer] : 0}]
set reserved_open [expr {[dict exists $uncovered $target_reserved_layer] ? [dict get $uncovered $target_reserved_layer] : {}}]
check [expr {$reserved_count > 0 && [llength $reserved_open] == 0}] \
  "every one of $reserved_count $target_reserved_layer shapes of the layout under an obstruction[summary $reserved_open]"
set other_open {}
set other_count 0
foreach layer $metal_layers {
  if {$layer eq $target_reserved_layer || ![dict exists $counts $layer]} {
    continue
  }
  incr other_count [dict get $counts $layer]
  if {[dict exists $uncovered $layer]} {
    foreach item [dict get $uncovered $layer] {
      lappend other_open "$layer $item"
    }
  }
}
check [expr {$other_count > 0 && [llength $other_open] == 0}] \
  "every one of $other_count shapes of the layout on the other metal layers under an obstruction or a pin[summary $other_open]"

# Verdict
if {$failures > 0} {
  puts "check_abstract: $failures of $checks checks failed"
  exit 1
}
puts "check_abstract: all $checks checks passed"
exit 0
