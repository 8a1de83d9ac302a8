# Find a place for the routed layout check's negative test: a net and a flat M1 arm of one of
# its cell pins, which a wire drawn across at right angles widens on both sides

source [file join [file dirname [info script]] .. flow settings.tcl]
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(CHECK_ROUTED_DEF)
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL" ||
      ![regexp {^[A-Za-z0-9_]+$} [$net getName]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      if {$layer eq "NULL" || [$layer getName] ne "M1"} {
        continue
      }
      if {[$rect dx] >= 4 * [$rect dy]} {
        set x [expr {([$rect xMin] + [$rect xMax]) / 4 * 2}]
        puts "SITE [$net getName] $x [expr {[$rect yMin] - 30}] [expr {[$rect yMax] + 30}]"
        exit 0
      }
    }
  }
}
puts "no net with a flat M1 pin arm"
exit 1
