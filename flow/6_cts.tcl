# Clock tree

set stage_input [file join $::env(FLOW_BUILD) 5_groute.odb]
set stage_corners {slow fast}
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] clock_chains.tcl]

set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer

# Take the macros' clock pins off the clock nets
# Left on them, the tree builder would clock the macros as it finds best. They get a
# tree of their own below, which is then set ahead of the registers.
set clock_ports [lmap clock [all_clocks] {get_full_name [lindex [get_property $clock sources] 0]}]
set macro_clock_pins [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] in $clock_ports} {
        dict lappend macro_clock_pins [$bterm getName] $iterm
        $iterm disconnect
      }
    }
  }
}
puts "Took [llength [concat {*}[dict values $macro_clock_pins]]] macro clock pins off their clock nets"

# Build the register trees
clock_tree_synthesis -buf_list $clock_buffers -max_skew $clock_max_skew

# Build a tree for the macros of each clock from a buffer on its port
# A first delay buffer on the port starts the chain by which the tree is set in time.
dict for {clock_port iterms} $macro_clock_pins {
  set port_net [[$block findBTerm $clock_port] getNet]
  set x 0
  set y 0
  foreach iterm $iterms {
    $iterm connect $port_net
    set box [$iterm getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set location [list [expr {double($x) / [llength $iterms] / $dbu}] [expr {double($y) / [llength $iterms] / $dbu}]]
  set root [insert_buffer -buffer_cell $macro_clock_root_buffer -load_pins [lmap iterm $iterms {pin_of $iterm}] \
    -location $location -buffer_name ${clock_port}_macro_root -net_name ${clock_port}_macro]
  set root [$block findInst [get_full_name $root]]
  set macro_net [[signal_iterm $root output] getNet]
  clock_tree_synthesis -buf_list $clock_buffers -clk_nets [list [$macro_net getName]] -max_skew $macro_clock_max_skew
  insert_buffer -buffer_cell $balance_buffer -load_pins [list [pin_of [signal_iterm $root input]]] \
    -buffer_name ${clock_port}_macro_delay -net_name ${clock_port}_macro_delayed
}
insert_buffer -buffer_cell $balance_buffer -net [get_nets [[[$block findBTerm cfg_clk] getNet] getName]] \
  -buffer_name cfg_clk_delay -net_name cfg_clk_delayed

# Time with the trees
set ::clock_tree_built 1
time_on_wires estimate_parasitics -placement

# Set the macros ahead of the registers and cfg_clk level with clk
# The chains are set again on the extracted wires after routing.
set_clock_chains $block
detailed_placement

# Report the trees
estimate_parasitics -placement
report_clock_chains $block [file join $report_dir 6_cts_clocks.rpt]
report_clock_latency > [file join $report_dir 6_cts_latency.rpt]
file delete [file join $report_dir 6_cts_skew.rpt]
foreach corner $stage_corners {
  report_clock_latency -corner $corner >> [file join $report_dir 6_cts_latency.rpt]
  report_clock_skew -corner $corner >> [file join $report_dir 6_cts_skew.rpt]
}

# Repair setup and hold
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
join_fences
detailed_placement
check_placement

# Report and save
estimate_parasitics -placement
report_stage 6_cts
write_db [file join $build_dir 6_cts.odb]
write_def [file join $build_dir 6_cts.def]
