# Global placement

set stage_input [file join $::env(FLOW_BUILD) 3_pdn.odb]
source [file join [file dirname [info script]] load.tcl]

set_routing_layers -signal $signal_layers -clock $clock_layers

# Place
global_placement -timing_driven -routability_driven -density $place_density -random_seed $place_seed

source [file join [file dirname [info script]] scan_stitch.tcl]

# Repair slew, load and fanout
# The SDC holds scan_en at 0, and repair leaves a net under case analysis unbuffered, so the
# case is lifted while repair_design builds the scan enable's buffer tree.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# Legalize
detailed_placement
check_placement

# Report
estimate_parasitics -placement
report_checks -path_delay max -group_path_count $timing_report_paths -fields {slew cap fanout} -digits 1 \
  > [file join $report_dir 4_place_setup.rpt]
report_checks -path_delay min -group_path_count $timing_report_paths -digits 1 \
  > [file join $report_dir 4_place_hold.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > [file join $report_dir 4_place_drv.rpt]
report_stage 4_place

# Save
write_db [file join $build_dir 4_place.odb]
write_def [file join $build_dir 4_place.def]
