# The 1.2 GHz grade: clk at 833.3 ps, cfg_clk at twice that, built in build/1g2/
# Its design description runs the testbench at 0.8333 ns with a 10 fs precision, since at
# 1 ps the half period rounds to 417 ps and the workload measures 959.2 Gb/s.
name = "hv_slicer-1g2"
design = "design_1g2.json"

[vars]
layout = "build/1g2/flow"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLK_PERIOD_PS = "833.3" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[goal]]
figure = "period_ns"
max = 0.8334

[[goal]]
figure = "bench_flit_gbps"
min = 960.0

# Workload power at most release 1.1's (206.3 mW, run r24) less 15% of its part outside the
# macros (53.5 mW), rounded down to 0.1 mW; the macro part is fixed by the macro models
# and the limits' added macro power.
[[goal]]
figure = "power_mw"
max = 198.2

# Hand-off views of the grade, committed in handoff/1g2/ and built by make handoff-1g2
[[rebuilt]]
committed = "handoff/1g2/*.lef"
built = "build/1g2/handoff/*.lef"

[[rebuilt]]
committed = "handoff/1g2/*.lib"
built = "build/1g2/handoff/*.lib"

[[rebuilt]]
committed = "handoff/1g2/*.sdc"
built = "build/1g2/handoff/*.sdc"

[[rebuilt]]
committed = "handoff/1g2/*.csv"
built = "build/1g2/handoff/*.csv"
