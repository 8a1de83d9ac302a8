name,figure,value
hv_slicer,bench_cut_latency_max,6
hv_slicer,bench_cut_latency_min,6
hv_slicer,bench_flit_gbps,800
hv_slicer,bench_workload_from_ns,1258
hv_slicer,bench_workload_to_ns,3663
hv_slicer,cell_area_um2,8574.61
hv_slicer,core_area_um2,30486.4
hv_slicer,die_area_um2,32259.8
hv_slicer,excepted_endpoints,0
hv_slicer,exceptions,2
hv_slicer,hold_slack_ns,0.007072
hv_slicer,period_ns,1
hv_slicer,power_mw,170.254
hv_slicer,setup_slack_ns,0.027977
hv_slicer,synth_cells,37371
hv_slicer,timed_endpoints,45736
hv_slicer,wire_length_um,826735
hv_slicer-1g2,bench_cut_latency_max,6
hv_slicer-1g2,bench_cut_latency_min,6
hv_slicer-1g2,bench_flit_gbps,960
hv_slicer-1g2,bench_workload_from_ns,1048.3
hv_slicer-1g2,bench_workload_to_ns,3052.4
hv_slicer-1g2,cell_area_um2,8597.43
hv_slicer-1g2,core_area_um2,30486.4
hv_slicer-1g2,die_area_um2,32259.8
hv_slicer-1g2,excepted_endpoints,0
hv_slicer-1g2,exceptions,2
hv_slicer-1g2,hold_slack_ns,0.007938
hv_slicer-1g2,period_ns,0.8333
hv_slicer-1g2,power_mw,196.823
hv_slicer-1g2,setup_slack_ns,0.04482
hv_slicer-1g2,synth_cells,36856
hv_slicer-1g2,timed_endpoints,45736
hv_slicer-1g2,wire_length_um,836645
