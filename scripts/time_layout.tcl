# Timing of the final layout at one mode and corner

set ::env(HANDOFF_CORNER) $::env(TIME_CORNER)
source [file join [file dirname [info script]] corner_libraries.tcl]
set layout_def $::env(TIME_DEF)
set spef_file $::env(TIME_SPEF)
set sdc_file $::env(TIME_SDC)
set report_dir $::env(TIME_REPORTS)
set clock_ports {clk cfg_clk}

# Pairs of clk and cfg_clk port transitions in ps, for example {5 5} {5 60}
set transition_pairs $::env(TIME_TRANSITIONS)
if {![llength $transition_pairs]} {
  error "time_layout: no transition pair given"
}

# Read the layout and its parasitics
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $layout_def
read_spef $spef_file

# Read the constraints with no driving cell on the clock ports
# A port keeps a driving cell in preference to an input transition, so the cell must
# never be set on the ports that are swept.
rename set_driving_cell constraints_set_driving_cell
proc set_driving_cell {args} {
  global clock_ports
  set kept {}
  foreach port [get_ports [lindex $args end]] {
    if {[get_name $port] ni $clock_ports} {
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
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1

# Read the parasitics again, for the port loads set with the constraints
read_spef $spef_file

# Move the cfg_clk port's arrival by a source latency, in ps, where one is given
# Only the negative test of the margin check sets it, to break the crossing paths.
if {[info exists ::env(TIME_CFG_CLK_SHIFT)] && $::env(TIME_CFG_CLK_SHIFT) != 0} {
  set_clock_latency -source $::env(TIME_CFG_CLK_SHIFT) [get_clocks cfg_clk]
  puts "cfg_clk source latency $::env(TIME_CFG_CLK_SHIFT) ps"
}

# Time each pair of transitions
file mkdir $report_dir
foreach pair $transition_pairs {
  lassign $pair clk_transition cfg_clk_transition
  set_input_transition $clk_transition [get_ports clk]
  set_input_transition $cfg_clk_transition [get_ports cfg_clk]
  set report_file [file join $report_dir [file rootname [file tail $sdc_file]]_$::env(TIME_CORNER)_${clk_transition}_${cfg_clk_transition}.rpt]
  set out [open $report_file w]
  set summary [format "corner %s  sdc %s  clk %s ps  cfg_clk %s ps  setup %.1f ps  hold %.1f ps" \
    $::env(TIME_CORNER) [file tail $sdc_file] $clk_transition $cfg_clk_transition \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  puts $out $summary
  puts $summary
  foreach {from to} {clk clk cfg_clk cfg_clk clk cfg_clk cfg_clk clk} {
    foreach {delay name} {max setup min hold} {
      set paths [find_timing_paths -path_delay $delay -from [get_clocks $from] -to [get_clocks $to] \
        -group_path_count 1]
      if {[llength $paths]} {
        set path [lindex $paths 0]
        set line [format "  %-7s -> %-7s %-5s %8.1f ps  %s" $from $to $name \
          [sta::time_sta_ui [$path slack]] [get_full_name [$path pin]]]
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
}
