# Detailed route

set stage_input [file join $::env(FLOW_BUILD) 7_groute.odb]
set stage_corners {slow fast}
set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] clock_chains.tcl]

set_routing_layers -signal $signal_layers -clock $clock_layers
lassign [split $signal_layers -] bottom_layer top_layer

# Route
# A call that leaves a few violations is followed by up to two more, which go on from its
# wires, since extraction refuses a layout with shorts.
for {set attempt 1} {$attempt <= 3} {incr attempt} {
  detailed_route -output_drc [file join $report_dir 8_route_drc.rpt] \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
  set violations [detailed_route_num_drvs]
  puts "Detailed route call $attempt left $violations violations"
  if {$violations == 0} {
    break
  }
}

# Save before extraction, which drops the router's patches
write_db [file join $build_dir 8_route.odb]
write_def [file join $build_dir 8_route.def]

# Report on extracted wires
time_on_wires extract_wires [file join $build_dir 8_route.spef]
report_wire_length -summary > [file join $report_dir 8_route_wires.rpt]
report_clock_chains $block [file join $report_dir 8_route_clocks.rpt]
report_stage 8_route
set summary [open [file join $report_dir 8_route.rpt] a]
puts $summary "router violations $violations"
close $summary
