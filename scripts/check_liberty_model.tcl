# Timing model check

set model $::env(CHECK_MODEL)
set work $::env(CHECK_WORK)
file mkdir $work

set failures 0
proc check {passed message} {
  global failures
  if {$passed} {
    puts "pass  $message"
  } else {
    puts "FAIL  $message"
    incr failures
  }
}

proc finish {} {
  global failures model
  if {$failures > 0} {
    puts "check_liberty_model: $failures checks failed on $model"
    exit 1
  }
  puts "check_liberty_model: all checks passed on $model"
  exit 0
}

# Load the model
puts "Reading $model"
if {[catch {read_liberty $model} message]} {
  check 0 "the model loads: $message"
  finish
}
set cells [get_lib_cells -quiet */hv_slicer]
check [expr {[llength $cells] == 1}] "the model holds one cell hv_slicer"
if {[llength $cells] != 1} {
  finish
}
set cell [lindex $cells 0]

# Count the arc sets by their ends and role
set roles {}
foreach arcs [$cell timing_arc_sets] {
  if {[$arcs from] eq "NULL"} {
    continue
  }
  set from [[$arcs from] bus_name]
  set to [[$arcs to] bus_name]
  dict lappend roles "$from $to" [$arcs role]
}
foreach {from to role} {
  clk flit_data "Reg Clk to Q"
  clk hv_data setup
  clk hv_data hold
  cfg_clk s_axi_rdata "Reg Clk to Q"
  cfg_clk s_axi_wdata setup
  cfg_clk s_axi_wdata hold
} {
  set found 0
  dict for {ends kinds} $roles {
    lassign [split $ends] start end
    if {$start eq $from && [regsub {\[\d+\]$} $end ""] eq $to} {
      incr found [llength [lsearch -all -exact $kinds $role]]
    }
  }
  check [expr {$found > 0}] "$found '$role' arcs from $from to $to"
}

# Wrap the model in a probe design with the same ports
set ports {}
set iterator [$cell liberty_port_iterator]
while {[$iterator has_next]} {
  set port [$iterator next]
  if {[$port is_pwr_gnd]} {
    continue
  }
  set name [$port name]
  set width ""
  if {[$port is_bus]} {
    set indices {}
    set members [$port member_iterator]
    while {[$members has_next]} {
      regexp {\[(\d+)\]$} [[$members next] name] -> index
      lappend indices $index
    }
    $members finish
    set width "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
  }
  lappend ports [list [sta::liberty_port_direction $port] $width $name]
}
$iterator finish
set probe [file join $work probe.v]
set out [open $probe w]
puts $out "module probe ([join [lmap port $ports {lindex $port 2}] {, }]);"
foreach port $ports {
  lassign $port direction width name
  puts $out "  $direction $width$name;"
}
puts $out "  hv_slicer model ([join [lmap port $ports {format {.%s(%s)} [lindex $port 2] [lindex $port 2]}] {, }]);"
puts $out "endmodule"
close $out
read_verilog $probe
link_design probe

# Time a few arcs with 20 ps edges at the inputs and 10 fF at the outputs
# The clocks are propagated, as at the die top, so that the arcs take in the model's own
# clock tree delay; with ideal clocks the timer leaves it out.
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name cfg_clk -period 2000 [get_ports cfg_clk]
set_propagated_clock [all_clocks]
set_input_transition 20 [all_inputs]
set_load 10 [all_outputs]
set_input_delay 0 -clock clk [get_ports {hv_data[5]}]
set_output_delay 0 -clock clk [get_ports {flit_data[0]}]
set_input_delay 0 -clock cfg_clk [get_ports {s_axi_wdata[0]}]
set_output_delay 0 -clock cfg_clk [get_ports {s_axi_rdata[0]}]

proc path_time {side property args} {
  set paths [find_timing_paths -path_delay $side {*}$args]
  if {[llength $paths] == 0} {
    return ""
  }
  return [sta::time_sta_ui [[lindex $paths 0] $property]]
}

foreach {clock period output input} {clk 1000 flit_data[0] hv_data[5] cfg_clk 2000 s_axi_rdata[0] s_axi_wdata[0]} {
  set early [path_time min data_arrival_time -to [get_ports $output]]
  set late [path_time max data_arrival_time -to [get_ports $output]]
  check [expr {$early ne "" && $late ne ""}] "$clock to $output is timed"
  if {$early ne "" && $late ne ""} {
    puts [format "      %s to %s: %.1f ps early, %.1f ps late" $clock $output $early $late]
  }
  set setup_required [path_time max data_required_time -from [get_ports $input]]
  set hold_required [path_time min data_required_time -from [get_ports $input]]
  check [expr {$setup_required ne "" && $hold_required ne ""}] "$input is checked against $clock"
  if {$setup_required ne "" && $hold_required ne ""} {
    puts [format "      %s to %s: setup %.1f ps, hold %.1f ps" $input $clock \
      [expr {$period - $setup_required}] $hold_required]
  }
}

finish
