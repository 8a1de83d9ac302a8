# Final hold repair, fill and views

set stage_input [file join $::env(FLOW_BUILD) 9_repair.odb]
set stage_corners {slow fast}
set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] clock_chains.tcl]
source [file join [file dirname [info script]] crossing_skew.tcl]

set_routing_layers -signal $signal_layers -clock $clock_layers
set drc_report [file join $report_dir final_drc.rpt]

# Repair hold once more on freshly extracted wires and route the changes
# The session that made the last changes timed the changed nets on estimates only.
time_on_wires extract_wires [file join $build_dir 9_repair.spef]
global_route -start_incremental

# Upsize the drivers of nets whose routed slew nears the limit, where the grade asks for it
source [file join [file dirname [info script]] slew_drivers.tcl]
if {$routed_slew_margin ne ""} {
  unset_case_analysis [get_ports scan_en]
  upsize_slew_drivers $routed_slew_margin
  set_case_analysis 0 [get_ports scan_en]
}
# Choose the crossing registers' delay cells again on the routed wires, where the grade
# has them; the port budgets count from the register nearest the mean arrival, so the
# constraints are read again
if {[llength $crossing_skew_cells] > 0} {
  rechoose_crossing_skew $crossing_skew_cells
  read_sdc $::env(FLOW_SDC)
}
# Hold is repaired only where it fails, since the repair also pads the ends that meet it
# narrowly, with up to 0.6% of the cell area a call.
repair_hold
join_fences
detailed_placement
global_route -end_incremental
set violations [route_changes $drc_report]
puts "Detailed route left $violations violations after the repairs"
if {$violations > 0} {
  error "$violations routing violations are left, see $drc_report"
}

# Find router wires on M1 that widen a pin's M1 arm on both of its sides
source [file join [file dirname [info script]] m1_arms.tcl]

# Route those nets again from M2 up
set crossing_nets [m1_pin_crossings $block]
puts "[llength $crossing_nets] nets widen a pin on M1: [lmap net $crossing_nets {$net getName}]"
if {[llength $crossing_nets]} {
  lassign [split $signal_layers -] bottom_layer top_layer
  set_routing_layers -signal M2-$top_layer -clock $clock_layers
  global_route -start_incremental
  foreach net $crossing_nets {
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental
  detailed_route -output_drc $drc_report -bottom_routing_layer M2 -top_routing_layer $top_layer -verbose 1
  set violations [detailed_route_num_drvs]
  set left [m1_pin_crossings $block]
  puts "Routed them again: $violations violations, [llength $left] nets still widen a pin on M1"
  if {$violations > 0 || [llength $left] > 0} {
    error "routing the M1 crossings again left $violations violations and [llength $left] crossings"
  }
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

# Fill the rows and tie the new cells to the supplies
filler_placement $filler_cells
global_connect
check_placement

# Save the layout
write_db [file join $build_dir final.odb]
write_def [file join $build_dir final.def]

# Write the netlist without and with the physical cells
set physical_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
      lappend physical_masters [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_masters [file join $build_dir final.v]
write_verilog -include_pwr_gnd [file join $build_dir final_physical.v]
