# Timing of the final layout with one mode's constraints

source [file join [file dirname [info script]] corner_libraries.tcl]
set_thread_count $::env(HANDOFF_THREADS)

# Read the routed layout and its parasitics
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
puts "Reading $::env(HANDOFF_DEF)"
read_def $::env(HANDOFF_DEF)
read_spef $::env(HANDOFF_SPEF)

# Read the constraints on the built tree
# Constraints that source the sign-off helper pick their reference pins as they are read,
# so the parasitics are in before them. Stand-alone ones read the corner's mean arrivals.
set ::clock_tree_built 1
set ::hv_slicer_corner $corner
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1

# Read the parasitics again, for the port loads set after the helper's first timing
read_spef $::env(HANDOFF_SPEF)

# Report the worst slacks, of all paths and of those from and to the ports
proc worst_port_slack {side args} {
  set worst ""
  foreach path [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$args] {
    set slack [sta::time_sta_ui [$path slack]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    error "no $side path [join $args]"
  }
  return $worst
}

set slacks [list setup [worst_slack -max] hold [worst_slack -min] \
  input_setup [worst_port_slack max -from [all_inputs -no_clocks]] \
  input_hold [worst_port_slack min -from [all_inputs -no_clocks]] \
  output_setup [worst_port_slack max -to [all_outputs]] \
  output_hold [worst_port_slack min -to [all_outputs]]]
set line [list $::env(HANDOFF_MODE) $corner $::env(HANDOFF_LABEL)]
dict for {name slack} $slacks {
  lappend line $name [format %.3f $slack]
}
set out [open $::env(HANDOFF_SLACKS) w]
puts $out [join $line]
close $out
puts "$::env(HANDOFF_SDC) at $corner, worst slacks in ps: [lrange $line 3 end]"

set paths [file join $::env(HANDOFF_REPORTS) $::env(HANDOFF_MODE)_${corner}_$::env(HANDOFF_LABEL)]
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 2 > $paths.setup.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 2 > $paths.hold.rpt
