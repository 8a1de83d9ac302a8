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
# Delay the earliest clk registers where the grade bounds the spread of the tree
if {$register_trim_limit ne ""} {
  trim_early_registers $register_trim_limit $register_trim_cell
  detailed_placement
}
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

# Route the nets of the violations left once more from their guides, with the nets of
# every cell within a micron of each violation
# On the 1.2 GHz grade of run r27 one corner-spacing violation of a cfg_clk leaf net's M1
# stayed through every call, and routing that net alone again left an open at its pin.
if {$violations > 0} {
  set report [open $drc_report]
  set text [read $report]
  close $report
  set nets {}
  foreach name [regexp -all -inline {net:[^ \t\n]+} $text] {
    set net [$block findNet [string range $name 4 end]]
    if {$net ne "NULL"} {
      lappend nets $net
    }
  }
  set reach [expr {round(1.0 * $dbu)}]
  foreach {all x0 y0 x1 y1} [regexp -all -inline {bbox = \( *([0-9.]+), *([0-9.]+) *\) - \( *([0-9.]+), *([0-9.]+) *\)} $text] {
    set left [expr {round($x0 * $dbu) - $reach}]
    set bottom [expr {round($y0 * $dbu) - $reach}]
    set right [expr {round($x1 * $dbu) + $reach}]
    set top [expr {round($y1 * $dbu) + $reach}]
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {[$box xMax] < $left || [$box xMin] > $right || [$box yMax] < $bottom || [$box yMin] > $top} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [lsearch {POWER GROUND} [$net getSigType]] < 0} {
          lappend nets $net
        }
      }
    }
  }
  global_route -start_incremental
  foreach net [lsort -unique $nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      puts "Routing [$net getName] again"
    }
  }
  global_route -end_incremental
  set violations [route_changes $drc_report]
}
puts "Detailed route left $violations violations after the repairs"
if {$violations > 0} {
  error "$violations routing violations are left, see $drc_report"
}

# Save
write_db [file join $build_dir 9_repair.odb]
write_def [file join $build_dir 9_repair.def]
