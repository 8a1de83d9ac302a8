# Upsize the drivers of routed nets whose loads come near the slow corner's slew limit
# Sourced by the final stage. The routed slew repair of the stage before puts a repeater at
# the far end of a long net and times the rest of the net, which it leaves to its old driver,
# on estimated wires; once routed, two such nets of the 1.2 GHz grade read 365 and 376 ps at
# SS in sign-off against the limit of 320 ps (runs r17 and r20). The wire is the load there, so a
# stronger driver, not a further repeater, is what brings the slew down; the net's wires stay
# as they are and only the driver's own pins are routed again.

# Pins at the slow corner whose slew is over (100 - margin)% of their limit
proc slew_pins_over {margin} {
  sta::redirect_string_begin
  report_check_types -max_slew -corner slow -max_count 1000 -digits 4
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((MET|VIOLATED)\)$} $line -> pin limit slew]} {
      if {$slew > $limit * (1.0 - $margin / 100.0)} {
        lappend pins $pin
      }
    }
  }
  return [lsort -unique $pins]
}

# The next stronger cell of an instance's family and threshold voltage that may be used
proc stronger_master {inst} {
  global dont_use_cells
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*x)([0-9]+)([a-z]*)(_ASAP7_75t_[A-Z]+)$} $name -> family drive tail flavor]} {
    return ""
  }
  set choices {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set other [$master getName]
      if {![regexp {^(.*x)([0-9]+)([a-z]*)(_ASAP7_75t_[A-Z]+)$} $other -> other_family other_drive]} {
        continue
      }
      if {$other_family ne $family || ![string match *$flavor $other] || $other_drive <= $drive} {
        continue
      }
      set banned 0
      foreach pattern $dont_use_cells {
        if {[string match $pattern $other]} {
          set banned 1
        }
      }
      if {!$banned} {
        lappend choices [list $other_drive $other]
      }
    }
  }
  if {![llength $choices]} {
    return ""
  }
  return [lindex [lsort -integer -index 0 $choices] 0 1]
}

# Upsize, in rounds, the standard-cell driver of each signal net with a pin over the bound
proc upsize_slew_drivers {margin {rounds 4}} {
  set block [ord::get_db_block]
  set changed {}
  for {set round 1} {$round <= $rounds} {incr round} {
    set pins [slew_pins_over $margin]
    set drivers {}
    foreach pin_name $pins {
      set pin [get_pins -quiet $pin_name]
      if {$pin eq ""} {
        continue
      }
      set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getType] eq "CORE"} {
          lappend drivers [$iterm getInst]
        }
      }
    }
    set drivers [lsort -unique $drivers]
    puts "Slew round $round: [llength $pins] pins over [expr {100 - $margin}]% of their limit, [llength $drivers] drivers"
    if {![llength $drivers]} {
      break
    }
    set resized 0
    foreach inst $drivers {
      set master [stronger_master $inst]
      if {$master eq "" || [$inst isDoNotTouch]} {
        puts "  [$inst getName] ([[$inst getMaster] getName]) has no stronger cell to take"
        continue
      }
      puts "  [$inst getName]: [[$inst getMaster] getName] -> $master"
      replace_cell [$inst getName] $master
      lappend changed [$inst getName]
      incr resized
    }
    if {!$resized} {
      break
    }
  }
  set left [slew_pins_over $margin]
  puts "Upsized [llength [lsort -unique $changed]] drivers; [llength $left] pins left over the bound: $left"
  return [lsort -unique $changed]
}
