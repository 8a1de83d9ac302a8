# Design and views

source [file join [file dirname [info script]] settings.tcl]

set build_dir $::env(FLOW_BUILD)
set report_dir [file join $build_dir reports]
file mkdir $report_dir
set_thread_count $::env(FLOW_THREADS)

# Read the previous stage
if {[file extension $stage_input] eq ".v"} {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  foreach lib $slow_libs {
    read_liberty $lib
  }
  read_verilog $stage_input
  link_design hv_slicer
} else {
  foreach lib $slow_libs {
    read_liberty $lib
  }
  read_db $stage_input
}

# Constraints and wire values
read_sdc $::env(FLOW_SDC)
source $rc_script
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

proc report_stage {stage} {
  global report_dir
  set summary [file join $report_dir $stage.rpt]
  report_worst_slack -max > $summary
  report_tns >> $summary
  report_design_area >> $summary
  puts [string trim [read [set channel [open $summary]]]]
  close $channel
}
