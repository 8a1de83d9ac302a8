# Timing report of a routed stage

set stage_input $::env(FLOW_REPORT_ODB)
set stage_corners {slow fast}
set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] clock_chains.tcl]

# Report on extracted wires
# A session of its own times the layout as it was saved, with every net extracted alike.
set stage [file rootname [file tail $stage_input]]
time_on_wires extract_wires [file join $build_dir $stage.spef]
report_wire_length -summary > [file join $report_dir ${stage}_wires.rpt]
report_clock_chains $block [file join $report_dir ${stage}_clocks.rpt]
file delete [file join $report_dir ${stage}_skew.rpt]
foreach corner $stage_corners {
  report_clock_skew -corner $corner >> [file join $report_dir ${stage}_skew.rpt]
}
report_stage $stage
