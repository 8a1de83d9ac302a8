# Global route

set stage_input [file join $::env(FLOW_BUILD) 4_place.odb]
source [file join [file dirname [info script]] load.tcl]

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layers share} $groute_adjustments {
  set_global_routing_layer_adjustment $layers $share
}

# Route
# The router writes its congestion report only where some gcell overflows.
file delete [file join $report_dir 5_groute_congestion.rpt]
global_route -allow_congestion -verbose \
  -congestion_report_file [file join $report_dir 5_groute_congestion.rpt] \
  -guide_file [file join $build_dir 5_groute.guide]

# Report
estimate_parasitics -global_routing
report_stage 5_groute

# Save
write_db [file join $build_dir 5_groute.odb]
write_def [file join $build_dir 5_groute.def]
