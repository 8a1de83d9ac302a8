# Post-route clock chains and timing repair

set stage_input [file join $::env(FLOW_BUILD) 8_route.odb]
set stage_corners {slow fast}
set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] clock_chains.tcl]
source [file join [file dirname [info script]] crossing_skew.tcl]

set_routing_layers -signal $signal_layers -clock $clock_layers
set drc_report [file join $report_dir 9_repair_drc.rpt]

# Set the clock chains again and repair timing on the extracted wires
# The chains were set on estimated wires. Setup is repaired only where it fails, since the
# repair also resizes cells that meet timing, whose nets would all be routed again.
time_on_wires extract_wires [file join $build_dir 8_route.spef]
global_route -start_incremental

# Repair slew on the extracted wires, scan enable included, where the grade asks for it
# At 1.2 GHz the scan enable tree and a few repair buffers ended up to 53 ps over the
# SS slew limit of 320 ps once routed, which the estimates of the earlier stages missed.
if {$routed_slew_margin ne ""} {
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin $routed_slew_margin
  set_case_analysis 0 [get_ports scan_en]
}
set_clock_chains $block
# Clock each crossing register near its own partners, where the grade asks for it
# The cells move registers off the mean arrival, so the register from which the port
# budgets count is picked again, as sign-off picks it.
if {[llength $crossing_skew_cells] > 0} {
  set_crossing_skew $block $crossing_skew_cells $crossing_skew_margin $crossing_skew_chain_buffer
  read_sdc $::env(FLOW_SDC)
}
if {[worst_slack -max] < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin
}
# Hold is repaired only where it fails, since the repair also pads the ends that meet it
# narrowly, with up to 0.6% of the cell area a call.
repair_hold
join_fences
detailed_placement
global_route -end_incremental

# Route the changes
set violations [route_changes $drc_report]
puts "Detailed route left $violations violations after the repairs"
if {$violations > 0} {
  error "$violations routing violations are left, see $drc_report"
}

# Save
write_db [file join $build_dir 9_repair.odb]
write_def [file join $build_dir 9_repair.def]
