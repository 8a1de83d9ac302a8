# Global route

set stage_input [file join $::env(FLOW_BUILD) 4_place.odb]
source [file join [file dirname [info script]] load.tcl]

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment * $groute_adjustment

# Route
global_route -allow_congestion -verbose \
  -congestion_report_file [file join $report_dir 5_groute_congestion.rpt] \
  -guide_file [file join $build_dir 5_groute.guide]

# Report
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count $timing_report_paths -fields {slew cap fanout} -digits 1 \
  > [file join $report_dir 5_groute_setup.rpt]
report_stage 5_groute

# Save
write_db [file join $build_dir 5_groute.odb]
write_def [file join $build_dir 5_groute.def]
