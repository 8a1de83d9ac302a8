# Router wires on M1 that widen a cell pin's M1 arm
# Sourced by the final stage, which routes such nets again, and by the routed layout check;
# it keeps to the database calls that both the place-and-route tool and OpenROAD take.

# Find router wires on M1 that widen a pin's M1 arm on both of its sides
# The cells' V0 cuts are as wide as the M1 arm over them, and the rule V0.M1.AUX.3 forbids M1
# past all four sides of a V0. A router wire that crosses an arm at right angles (run r09),
# or two that run along both of its sides over a common stretch (run r17), put M1 past both
# sides of the arm there, over any V0 that the arm holds. Collinear pieces of a net's wire
# are joined first, since the router draws a jog as several segments.
proc m1_pin_crossings {block} {
  set crossing {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net getSigType] in {POWER GROUND} || $wire eq "NULL"} {
      continue
    }
    set pieces {}
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {![$shape isVia] && [[$shape getTechLayer] getName] eq "M1"} {
          lappend pieces [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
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
      foreach geometry [$iterm getGeometries] {
        lassign $geometry layer rect
        if {$layer ne "NULL" && [$layer getName] eq "M1"} {
          lappend pins [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
      }
    }
    # For each arm, the stretches along it where a wire that touches it reaches past its
    # lower (or left) side and past its upper (or right) side; a common stretch is a fault.
    foreach pin_box $pins {
      lassign $pin_box px0 py0 px1 py1
      set upright [expr {$py1 - $py0 > $px1 - $px0}]
      set below {}
      set above {}
      foreach wire_box $wires {
        lassign $wire_box wx0 wy0 wx1 wy1
        if {$wx0 > $px1 || $px0 > $wx1 || $wy0 > $py1 || $py0 > $wy1} {
          continue
        }
        if {$upright} {
          set stretch [list [expr {max($wy0, $py0)}] [expr {min($wy1, $py1)}]]
          set past_low [expr {$wx0 < $px0}]
          set past_high [expr {$wx1 > $px1}]
        } else {
          set stretch [list [expr {max($wx0, $px0)}] [expr {min($wx1, $px1)}]]
          set past_low [expr {$wy0 < $py0}]
          set past_high [expr {$wy1 > $py1}]
        }
        if {$past_low} {
          lappend below $stretch
        }
        if {$past_high} {
          lappend above $stretch
        }
      }
      foreach low $below {
        foreach high $above {
          if {max([lindex $low 0], [lindex $high 0]) < min([lindex $low 1], [lindex $high 1])} {
            lappend crossing $net
          }
        }
      }
    }
  }
  return [lsort -unique $crossing]
}
