# Functional mode constraints

# Units are ps and fF, as in the cell libraries.

# Clocks
# clk runs at 1.0 GHz in the released grade and at 1.2 GHz (833.3 ps) in the faster one, whose
# builds set CLK_PERIOD_PS in the environment. cfg_clk is clk divided by two outside the block.
if {[info exists ::env(CLK_PERIOD_PS)]} {
    set clk_period $::env(CLK_PERIOD_PS)
} else {
    set clk_period 1000
}
set cfg_clk_period [expr {2 * $clk_period}]
create_clock -name clk -period $clk_period -waveform [list 0 [expr {$clk_period / 2.0}]] [get_ports clk]
create_clock -name cfg_clk -period $cfg_clk_period -waveform [list 0 [expr {$cfg_clk_period / 2.0}]] \
    [get_ports cfg_clk]

# Propagate clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Clock uncertainty
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# The cfg_clk port may arrive up to 25 ps before or after the clk port at any placement of the block.
# Paths between the two clocks carry that skew on top of the ordinary uncertainty, in both directions.
set_clock_uncertainty -from clk -to cfg_clk -setup 55
set_clock_uncertainty -from cfg_clk -to clk -setup 55
set_clock_uncertainty -from clk -to cfg_clk -hold 35
set_clock_uncertainty -from cfg_clk -to clk -hold 35

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The macros' Liberty is typical only, so their delays get 10% each way instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeregfile_128x64}]

# Hold scan_en low: the chains never shift in this mode, and every clock gate's test enable stays off.
set_case_analysis 0 [get_ports scan_en]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set clk_arrival [at_mean_arrival clk]
set cfg_clk_arrival [at_mean_arrival cfg_clk]

# Header vector, west edge
set header_inputs [get_ports {hv_valid hv_data[*] hv_meta[*]}]
set_input_delay {*}$clk_arrival -max 450 $header_inputs
set_input_delay {*}$clk_arrival -min 0 $header_inputs

# Flit, east edge
set flit_outputs [get_ports {flit_valid flit_data[*]}]
set_output_delay {*}$clk_arrival -max 400 $flit_outputs
set_output_delay {*}$clk_arrival -min 0 $flit_outputs

# AXI4-Lite slave, north edge
set axi_inputs [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid
                           s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid
                            s_axi_arready s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid}]
set_input_delay {*}$cfg_clk_arrival -max 1000 $axi_inputs
set_input_delay {*}$cfg_clk_arrival -min 0 $axi_inputs
set_output_delay {*}$cfg_clk_arrival -max 1000 $axi_outputs
set_output_delay {*}$cfg_clk_arrival -min 0 $axi_outputs

# Resets
set_input_delay {*}$clk_arrival -max 500 [get_ports rst_n]
set_input_delay {*}$clk_arrival -min 0 [get_ports rst_n]
set_input_delay {*}$cfg_clk_arrival -max 500 [get_ports cfg_rst_n]
set_input_delay {*}$cfg_clk_arrival -min 0 [get_ports cfg_rst_n]

# Scan ports, idle in this mode
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$clk_arrival -max 500 $scan_inputs
set_input_delay {*}$clk_arrival -min 0 $scan_inputs
set_output_delay {*}$clk_arrival -max 500 [get_ports {scan_out[*]}]
set_output_delay {*}$clk_arrival -min 0 [get_ports {scan_out[*]}]
