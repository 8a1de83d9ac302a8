# Mean clock arrivals of the final layout

source [file join [file dirname [info script]] corner_libraries.tcl]
set_thread_count $::env(HANDOFF_THREADS)
puts "Reading $::env(HANDOFF_DB) and $::env(HANDOFF_SPEF)"
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)

# Read the mode's constraints on the built tree
# The port budgets ask the sign-off helper for the register nearest the mean arrival as
# the constraints are read, so the means are taken once they are in, on the same timing.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)

proc is_sink {pin} {
  set cell [get_cells -of_objects $pin]
  if {[[[ord::get_db] findMaster [get_property $cell ref_name]] isBlock]} {
    return 0
  }
  return [expr {[llength [get_pins -of_objects $cell -filter "direction == output && is_clock == 1"]] == 0}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Average the early and late arrivals at the registers of each clock
# Sinks are the rising-edge registers, as for the sign-off helper: macros, clock gates and
# dividers are left out. A budget that counts from a register takes its early arrival in
# hold checks and its late one in setup checks, so both means are written. The helper's own
# mean is printed beside their midpoint; in the router it counts the macros in.
set out [open $::env(HANDOFF_ARRIVALS) w]
foreach clock {clk cfg_clk} {
  set early {}
  set late {}
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    if {[is_sink $pin]} {
      lappend early [get_property $pin arrival_min_rise]
      lappend late [get_property $pin arrival_max_rise]
    }
  }
  if {[llength $early] == 0} {
    error "$clock reaches no register"
  }
  set early_mean [mean $early]
  set late_mean [mean $late]
  set helper_mean [mean_clock_arrival $clock]
  set midpoint [expr {($early_mean + $late_mean) / 2}]
  puts [format "%s %s %s: %d registers, early mean %.3f ps, late mean %.3f ps, midpoint %.3f ps, helper's mean %.3f ps" \
    $::env(HANDOFF_MODE) $corner $clock [llength $early] $early_mean $late_mean $midpoint $helper_mean]
  puts $out [format "%s %s %s %.1f %.1f %.3f" $::env(HANDOFF_MODE) $corner $clock $early_mean $late_mean $midpoint]
}
close $out
