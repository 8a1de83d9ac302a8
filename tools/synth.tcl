# Synthesis script

# Read the key=value arguments
array set arg {threads 4 effort medium reach {} sdc_dir /opt/signoff}
foreach word $argv {
    if {![regexp {^([a-z_]+)=(.*)$} $word -> key value]} { error "synthesis: argument $word is not key=value" }
    set arg($key) $value
}
foreach key {top files sdc libs lefs rc netlist stat reports stages} {
    if {![info exists arg($key)]} { error "synthesis: missing argument $key=" }
}
puts "synthesis: $arg(top), $arg(threads) threads, effort $arg(effort)"
set_thread_count $arg(threads)

# Read the slow-corner libraries, macros last since the first sets the units
foreach lib $arg(libs) {
    read_liberty $lib
}

# Read the layout views and wire values for the estimate
foreach lef $arg(lefs) {
    read_lef $lef
}
flow_source $arg(rc)

# Bar cells without a scan twin and the platform's weak cells
# Flops must map to DFFHQN so that the layout can swap each for an SDFH.
set_dont_use {DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDF* *x1p*_ASAP7* *xp*_ASAP7*}

# Name the resets
set_reset_inputs {rst_n cfg_rst_n}

# Optimize across module borders, but name every cell after its module so that the layout can find each slot's cells.
set_keep_hierarchy -all -across

# Keep every register under its own name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the design
set parameters {}
if {$arg(reach) ne ""} {
    puts "synthesis: SLOT_REACH overridden to $arg(reach)"
    lappend parameters -parameter SLOT_REACH=$arg(reach)
}
read_rtl -top $arg(top) {*}$parameters {*}$arg(files)

# Read the functional constraints, which source the sign-off helper for port budgets
read_sdc -read_dir $arg(sdc_dir) $arg(sdc)

# Synthesize
file mkdir $arg(reports)
synthesize -effort $arg(effort) -stages $arg(stages)

# Write reports
report_results > $arg(reports)/results.txt
report_estimate > $arg(reports)/estimate.txt
report_checks -path_count 20 > $arg(reports)/paths.txt
report_memories > $arg(reports)/memories.txt
report_cell_usage -flat > $arg(stat)

# Count cells, buffers, ties and flops
set cells [get_cells *]
set buffers [llength [get_cells -filter {is_buffer == 1} *]]
set ties [llength [get_cells -filter {ref_name =~ TIE*} *]]
set flops [llength [get_cells -filter {ref_name =~ DFF*} *]]
set cell_area 0.0
set macro_area 0.0
set macro_count 0
foreach cell $cells {
    if {[get_property $cell is_macro]} {
        set macro_area [expr {$macro_area + [get_property $cell area]}]
        incr macro_count
    } else {
        set cell_area [expr {$cell_area + [get_property $cell area]}]
    }
}
set summary [list \
    "cells [llength $cells]" \
    "logic_cells [expr {[llength $cells] - $buffers - $ties}]" \
    "buffers $buffers" \
    "ties $ties" \
    "flops $flops" \
    "macros $macro_count" \
    [format "cell_area_um2 %.1f" $cell_area] \
    [format "macro_area_um2 %.1f" $macro_area] \
    [format "worst_slack_ps %.1f" [worst_slack -max]]]
set channel [open $arg(stat) a]
puts $channel ""
puts $channel [join $summary \n]
close $channel
puts "synthesis: [join $summary {, }]"

# Write the netlist
write_netlist -flat -paths $arg(netlist)
