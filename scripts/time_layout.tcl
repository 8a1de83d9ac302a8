# Timing of the final layout at one mode and corner

source [file join [file dirname [info script]] .. flow settings.tcl]
set layout_db $::env(TIME_DB)
set spef_file $::env(TIME_SPEF)
set corner $::env(TIME_CORNER)
set sdc_file $::env(TIME_SDC)
set report_file $::env(TIME_REPORT)
set clock_ports {clk cfg_clk}

# Clock-port transitions in ps; empty keeps the constraints' driving cell
set clock_transition {}
foreach port $clock_ports {
  set name TIME_[string toupper $port]_TRANSITION
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    dict set clock_transition $port $::env($name)
  }
}

# Read the corner's libraries, the layout and its parasitics
switch -- $corner {
  SS { set libs $slow_libs }
  FF { set libs $fast_libs }
  default { error "time_layout: unknown corner $corner (SS or FF)" }
}
foreach lib $libs {
  read_liberty $lib
}
read_db $layout_db
read_spef $spef_file

# Read the constraints, with no driving cell on a clock port that gets a transition
# A port keeps a driving cell in preference to an input transition, so the cell must
# never be set on the ports that are swept.
rename set_driving_cell constraints_set_driving_cell
proc set_driving_cell {args} {
  global clock_transition
  set ports [lindex $args end]
  set kept {}
  foreach port [get_ports $ports] {
    if {![dict exists $clock_transition [get_name $port]]} {
      lappend kept $port
    }
  }
  if {[llength $kept]} {
    constraints_set_driving_cell {*}[lrange $args 0 end-1] $kept
  }
}
set ::clock_tree_built 1
read_sdc $sdc_file
rename set_driving_cell {}
rename constraints_set_driving_cell set_driving_cell
dict for {port transition} $clock_transition {
  set_input_transition $transition [get_ports $port]
}

# Report the worst slacks and paths
set out [open $report_file w]
# The timer's own figures are in seconds
set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
set summary [format "corner %s  sdc %s  clk %s  cfg_clk %s  setup %.1f ps  hold %.1f ps" $corner \
  [file tail $sdc_file] \
  [expr {[dict exists $clock_transition clk] ? "[dict get $clock_transition clk] ps" : "driving cell"}] \
  [expr {[dict exists $clock_transition cfg_clk] ? "[dict get $clock_transition cfg_clk] ps" : "driving cell"}] \
  $setup $hold]
puts $out $summary
puts $summary
foreach {from to} {clk clk cfg_clk cfg_clk clk cfg_clk cfg_clk clk} {
  foreach {delay name} {max setup min hold} {
    set paths [find_timing_paths -path_delay $delay -from [get_clocks $from] -to [get_clocks $to] -group_path_count 1]
    if {[llength $paths]} {
      set line [format "  %-7s -> %-7s %-5s %8.1f ps  %s" $from $to $name [expr {[[lindex $paths 0] slack] * 1e12}] \
        [get_full_name [[lindex $paths 0] pin]]]
    } else {
      set line [format "  %-7s -> %-7s %-5s     none" $from $to $name]
    }
    puts $out $line
    puts $line
  }
}
close $out
report_checks -path_delay min -fields {slew cap fanout} -digits 1 >> $report_file
report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $report_file
