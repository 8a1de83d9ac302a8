# Placed design check

# Fails on an unconstrained endpoint, an illegal or misplaced macro, or a supply pin
# or supply net that is not connected. Constraints that match nothing are found in the
# log by the make rule, since the timer only warns of them.

source [file join [file dirname [info script]] .. flow settings.tcl]
set placed_db $::env(CHECK_DB)
set sdc_files $::env(CHECK_SDC)

foreach lib $slow_libs {
  read_liberty $lib
}
read_db $placed_db
foreach sdc $sdc_files {
  read_sdc $sdc
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

# Check every endpoint is constrained
puts "check: constrained endpoints"
if {[check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -multiple_clock -loops -generated_clocks] != 1} {
  fail "the timer reports unconstrained or unclocked points (listed above)"
}

# Check the clock ports' arrival difference is in the crossing paths' uncertainty
# The integration notes allow 25 ps between the clk and cfg_clk ports, on top of the
# specification's 30 ps (setup) and 10 ps (hold).
puts "check: uncertainty between clk and cfg_clk"
set port_difference 25.0
foreach {from to} {clk cfg_clk cfg_clk clk} {
  foreach {delay least} [list max [expr {30.0 + $port_difference}] min [expr {10.0 + $port_difference}]] {
    sta::redirect_string_begin
    report_checks -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay
    set report [sta::redirect_string_end]
    if {![regexp -line {^\s*(-?[0-9.]+)\s+[-0-9.]+\s+inter-clock uncertainty} $report -> value]} {
      fail "no inter-clock uncertainty on the $delay path from $from to $to"
      continue
    }
    if {abs($value) < $least - 0.001} {
      fail "uncertainty from $from to $to ($delay) is [expr {abs($value)}] ps, less than $least ps"
    }
  }
}

# Check placement legality
puts "check: placement legality"
if {[catch {check_placement -verbose} message]} {
  fail "illegal placement: $message"
}

# Check the macros
puts "check: macros"
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isPlaced]} {
    fail "macro $name is not placed"
  }
  if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[lsearch -exact {R0 MY} [$inst getOrient]] < 0} {
    fail "macro $name has orientation [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
}
if {[llength $macros] != 18} {
  fail "found [llength $macros] macros, expected 18"
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}

# Check every supply pin is on its supply net
puts "check: supply connections"
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open_pins
      if {$open_pins <= 10} {
        puts "  [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$open_pins > 0} {
  fail "$open_pins supply pins are not connected to a supply net"
}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    fail "no supply net $net_name"
    continue
  }
  if {[check_power_grid -net $net_name] != 1} {
    fail "supply net $net_name is not in one piece"
  }
}

# Verdict
if {$failures > 0} {
  puts "CHECK FAIL: $failures problems in $placed_db"
  exit 1
}
puts "CHECK PASS: $placed_db"
