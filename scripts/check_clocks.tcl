# Clock tree check

# Bounds, in ps
# The register tree is built for 30 ps of skew; routing, the hold buffers and the tree's
# own repairs may add a little, so 40 ps is the most that the routed layout may show.
set max_skew 40.0
# A deeper tree takes more of every path between the trees in derates (5% of it each way),
# and the register tree of run r03 reached 282 ps at the slow corner.
set max_insertion {slow 330.0 fast 180.0}
# The macros need 50 ps of input hold, so their pins are clocked ahead of the registers.
# Less than 20 ps ahead leaves that hold to buffers; more than 80 ps takes it from their
# read paths into the slot columns.
set macro_advance {20.0 80.0}
# Each cfg_clk register that exchanges data with clk registers sees its clock within this
# much of their mean arrival. The constraints already allow 25 ps between the ports.
set max_crossing_difference 10.0

source [file join [file dirname [info script]] .. flow settings.tcl]
set check_db $::env(CHECK_CLOCKS_DB)
set work $::env(CHECK_CLOCKS_WORK)
file mkdir $work
set_thread_count $::env(CHECK_CLOCKS_THREADS)

set failures 0
proc check {passed message} {
  global failures
  if {$passed} {
    puts "pass  $message"
  } else {
    puts "FAIL  $message"
    incr failures
  }
}

# Read the layout with both corners
define_corners slow fast
foreach corner {slow fast} {
  foreach lib [set ${corner}_libs] {
    read_liberty -corner $corner $lib
  }
}
puts "Reading $check_db"
read_db $check_db
set ::clock_tree_built 1
read_sdc $::env(CHECK_CLOCKS_SDC)
source $rc_script
set block [ord::get_db_block]

# Extract the wires and time both corners on them
extract_parasitics -ext_model_file $rcx_rules
set spef [file join $work check_clocks.spef]
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

# Late arrivals at the slow corner, early ones at the fast corner
set arrival_property {slow arrival_max_rise fast arrival_min_rise}

proc is_macro {instance} {
  set master [[ord::get_db] findMaster [get_property $instance ref_name]]
  return [expr {$master ne "NULL" && [$master isBlock]}]
}

# Collect the clock pins of registers and macros by clock
foreach clock {clk cfg_clk} {
  set register_pins($clock) {}
  set macro_pins($clock) {}
  foreach pin [all_registers -clock_pins -rise_clock [get_clocks $clock]] {
    if {![is_macro [get_property $pin instance]]} {
      lappend register_pins($clock) $pin
    }
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [string map {\\ ""} [$inst getName]]] -filter "is_clock==1"] {
    set clock [get_full_name [lindex [get_property $pin clocks] 0]]
    if {$clock in {clk cfg_clk}} {
      lappend macro_pins($clock) $pin
    }
  }
}
foreach clock {clk cfg_clk} {
  if {[llength $register_pins($clock)] == 0} {
    check 0 "registers found on $clock"
  }
}
if {[llength $macro_pins(clk)] == 0} {
  check 0 "macro clock pins found on clk"
}

# Pair the registers of the crossings, cfg_clk side first
set pairs {}
foreach {from to side} {cfg_clk clk start clk cfg_clk end} {
  foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay min \
      -group_path_count 100000 -endpoint_path_count 100 -unique_paths_to_endpoint] {
    set start [get_property [get_property $path startpoint] instance]
    set end [get_property [get_property $path endpoint] instance]
    if {$start eq "" || $end eq "" || [is_macro $start] || [is_macro $end]} {
      continue
    }
    # Paths into a clock gate's enable are left out: the gate sits near the root of its tree.
    set start_pin [get_pins -of_objects $start -filter "is_register_clock==1"]
    set end_pin [get_pins -of_objects $end -filter "is_register_clock==1"]
    if {$start_pin eq "" || $end_pin eq ""} {
      continue
    }
    if {$side eq "start"} {
      lappend pairs [list $start_pin $end_pin]
    } else {
      lappend pairs [list $end_pin $start_pin]
    }
  }
}
set pairs [lsort -unique $pairs]
check [expr {[llength $pairs] > 0}] "[llength $pairs] register pairs cross between cfg_clk and clk"

proc arrivals {pins property} {
  return [lmap pin $pins {get_property $pin $property}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ 0.0 {*}$values] / max(1, [llength $values])}]
}

# Print the table
set rows [list \
  "clk registers" $register_pins(clk) \
  "clk macros" $macro_pins(clk) \
  "cfg_clk registers" $register_pins(cfg_clk) \
  "cfg_clk crossing registers" [lsort -unique [lmap pair $pairs {lindex $pair 0}]] \
  "clk crossing registers" [lsort -unique [lmap pair $pairs {lindex $pair 1}]]]
puts [format "%-28s %6s  %-26s %-26s" "clock pins (ps)" count "slow min / mean / max" "fast min / mean / max"]
foreach {label pins} $rows {
  set line [format "%-28s %6d" $label [llength $pins]]
  foreach corner {slow fast} {
    set times [arrivals $pins [dict get $arrival_property $corner]]
    if {[llength $times] == 0} {
      append line [format "  %-26s" -]
      continue
    }
    append line [format "  %7.1f / %7.1f / %7.1f" [tcl::mathfunc::min {*}$times] [mean $times] \
      [tcl::mathfunc::max {*}$times]]
  }
  puts $line
}

# Judge each corner
foreach corner {slow fast} {
  set property [dict get $arrival_property $corner]
  foreach clock {clk cfg_clk} {
    set times [arrivals $register_pins($clock) $property]
    if {[llength $times] == 0} {
      continue
    }
    set skew [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
    check [expr {$skew <= $max_skew}] [format "%s: %s register skew %.1f ps, at most %.1f" \
      $corner $clock $skew $max_skew]
    set deepest [tcl::mathfunc::max {*}$times]
    check [expr {$deepest <= [dict get $max_insertion $corner]}] [format \
      "%s: %s insertion delay up to %.1f ps, at most %.1f" $corner $clock $deepest [dict get $max_insertion $corner]]
  }

  if {[llength $macro_pins(clk)] > 0} {
    set advance [expr {[mean [arrivals $register_pins(clk) $property]] - [mean [arrivals $macro_pins(clk) $property]]}]
    lassign $macro_advance low high
    check [expr {$advance >= $low && $advance <= $high}] [format \
      "%s: clk macros %.1f ps ahead of the registers' mean, %.0f to %.0f" $corner $advance $low $high]
  }

  set partners [dict create]
  foreach pair $pairs {
    lassign $pair cfg_pin clk_pin
    dict lappend partners $cfg_pin $clk_pin
  }
  set worst 0.0
  set worst_register ""
  dict for {cfg_pin clk_pins} $partners {
    set difference [expr {[get_property $cfg_pin $property] - [mean [arrivals [lsort -unique $clk_pins] $property]]}]
    if {abs($difference) >= abs($worst)} {
      set worst $difference
      set worst_register [get_full_name $cfg_pin]
    }
  }
  check [expr {[dict size $partners] > 0 && abs($worst) <= $max_crossing_difference}] [format \
    "%s: cfg_clk registers %+.1f ps from their clk partners' mean at worst (%s), at most %.1f" \
    $corner $worst $worst_register $max_crossing_difference]
}

# Verdict
if {$failures > 0} {
  puts "check_clocks: $failures checks failed"
  exit 1
}
puts "check_clocks: all checks passed"
exit 0
