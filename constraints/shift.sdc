# Scan shift mode constraints

# Units are ps and fF, as in the cell libraries.

# Clocks, both at the 100 MHz shift rate
create_clock -name clk -period 10000 -waveform {0 5000} [get_ports clk]
create_clock -name cfg_clk -period 10000 -waveform {0 5000} [get_ports cfg_clk]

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

# Hold scan_en high: every scan flop takes its scan input, and every clock gate is held open.
set_case_analysis 1 [get_ports scan_en]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set clk_arrival [at_mean_arrival clk]
set cfg_clk_arrival [at_mean_arrival cfg_clk]

# Ports on clk
set clk_inputs [get_ports {rst_n hv_valid hv_data[*] hv_meta[*] scan_en scan_in[*]}]
set clk_outputs [get_ports {flit_valid flit_data[*] scan_out[*]}]
set_input_delay {*}$clk_arrival -max 4000 $clk_inputs
set_input_delay {*}$clk_arrival -min 0 $clk_inputs
set_output_delay {*}$clk_arrival -max 4000 $clk_outputs
set_output_delay {*}$clk_arrival -min 0 $clk_outputs

# Ports on cfg_clk
set cfg_clk_inputs [get_ports {cfg_rst_n s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid
                               s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
set cfg_clk_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid
                                s_axi_arready s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid}]
set_input_delay {*}$cfg_clk_arrival -max 4000 $cfg_clk_inputs
set_input_delay {*}$cfg_clk_arrival -min 0 $cfg_clk_inputs
set_output_delay {*}$cfg_clk_arrival -max 4000 $cfg_clk_outputs
set_output_delay {*}$cfg_clk_arrival -min 0 $cfg_clk_outputs
