# Damage a placed design for the check's negative test

source [file join [file dirname [info script]] .. flow settings.tcl]
read_db $::env(DAMAGE_INPUT)
set block [ord::get_db_block]
set damage $::env(DAMAGE_KIND)

# Pick the first macro and the first standard cell
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    if {![info exists macro]} {
      set macro $inst
    }
  } elseif {![info exists cell] && [[$inst getMaster] getType] eq "CORE"} {
    set cell $inst
  }
}

# Free the macro so that it can be moved
$macro setPlacementStatus PLACED

switch $damage {
  macro_turned {
    $macro setOrient R180
    $macro setPlacementStatus FIRM
  }
  macro_outside {
    lassign [$macro getLocation] x y
    $macro setLocation [expr {$x + 400000}] $y
    $macro setPlacementStatus FIRM
  }
  supply_open {
    foreach iterm [$cell getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "POWER"} {
        $iterm disconnect
      }
    }
  }
  default {
    error "unknown damage $damage"
  }
}
write_db $::env(DAMAGE_OUTPUT)
