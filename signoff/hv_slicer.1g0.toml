# The released grade: clk at 1.0 GHz, built in build/
design = "design.json"

[vars]
layout = "build/flow"

# Workload power at most release 1.1's (178.2 mW, run r22) less 15% of its part outside the
# macros (43.9 mW), rounded down to 0.1 mW; the macro part is fixed by the macro models
# and the limits' added macro power.
[[goal]]
figure = "power_mw"
max = 171.6

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Hand-off views that the die reads, committed in handoff/ and built by make handoff
[[rebuilt]]
committed = "handoff/*.lef"
built = "build/handoff/*.lef"

[[rebuilt]]
committed = "handoff/*.lib"
built = "build/handoff/*.lib"

[[rebuilt]]
committed = "handoff/*.sdc"
built = "build/handoff/*.sdc"

[[rebuilt]]
committed = "handoff/*.csv"
built = "build/handoff/*.csv"
