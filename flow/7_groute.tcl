# Global route

set stage_input [file join $::env(FLOW_BUILD) 6_cts.odb]
set stage_corners {slow fast}
set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layers share} $groute_adjustments {
  set_global_routing_layer_adjustment $layers $share
}
set congestion_report [file join $report_dir 7_groute_congestion.rpt]

# Route
# The router writes its congestion report only where some gcell overflows.
file delete $congestion_report
global_route -verbose -congestion_report_file $congestion_report

# Repair timing on the routed wires, then route again
time_on_wires estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
join_fences
detailed_placement
check_placement
file delete $congestion_report
global_route -verbose -congestion_report_file $congestion_report
write_guides [file join $build_dir 7_groute.guide]

# Stop on overflow, which the detailed router would have to mend
set overflow 0
if {[file exists $congestion_report]} {
  set channel [open $congestion_report]
  foreach {match excess} [regexp -all -inline {congestion:(-?[0-9]+)} [read $channel]] {
    incr overflow [expr {max(0, $excess)}]
  }
  close $channel
}
puts "Global route overflow: $overflow tracks"
if {$overflow > $groute_overflow_limit} {
  error "global route overflows by $overflow tracks, see $congestion_report"
}

# Report and save
time_on_wires estimate_parasitics -global_routing
report_stage 7_groute
set summary [open [file join $report_dir 7_groute.rpt] a]
puts $summary "global route overflow $overflow tracks"
close $summary
write_db [file join $build_dir 7_groute.odb]
write_def [file join $build_dir 7_groute.def]
