# Global placement

set stage_input [file join $::env(FLOW_BUILD) 3_pdn.odb]
source [file join [file dirname [info script]] load.tcl]

set_routing_layers -signal $signal_layers -clock $clock_layers

# Give the placer the router's reserve, so that it judges congestion as the router will
foreach {layers share} $groute_adjustments {
  set_global_routing_layer_adjustment $layers $share
}

# Place
global_placement -timing_driven -routability_driven -density $place_density -random_seed $place_seed

source [file join [file dirname [info script]] scan_stitch.tcl]

# Give each tied pin its own tie cell
# The netlist ties the unused macro inputs of all 18 macros to two cells, whose nets would
# otherwise cross the die and take a buffer tree.
repair_tie_fanout

# Buffer the ports, then repair slew, load and fanout
# The SDC holds scan_en at 0, and repairs leave a port or net under case analysis
# unbuffered, so the case is lifted while its port buffer and buffer tree are built.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
buffer_ports
repair_design
set_case_analysis 0 [get_ports scan_en]

# Keep the port buffers through the later repairs
# Setup repair takes out buffers that cost time, and took the one on hv_valid, whose path
# gates the S1 clock. Sign-off wants a buffer at every port, so the buffers on port nets
# are kept as they are.
set port_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend port_buffers [string map {\\ ""} [$inst getName]]
    }
  }
}
set_dont_touch [get_cells $port_buffers]
puts "Kept [llength $port_buffers] port buffers from later repairs"

# Legalize
detailed_placement
check_placement

# Report
estimate_parasitics -placement
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > [file join $report_dir 4_place_drv.rpt]
report_stage 4_place

# Save
write_db [file join $build_dir 4_place.odb]
write_def [file join $build_dir 4_place.def]
