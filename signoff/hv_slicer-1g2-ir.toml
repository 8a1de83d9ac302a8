# Supply drop of the 1.2 GHz grade at its own macro power
# The specification's limits add 2.0 and 4.0 mW to each macro, its estimates at 1.0 GHz,
# and a configuration that includes them cannot set the power again. This configuration
# stands alone, states the same 3% limit beside the power scaled with the clock, and is
# run for its ir check only, on the grade's final layout.
include = ["signoff/hv_slicer.sources.toml"]
kind = "block"
kit = "asap7"
cells = 72000
design = "design_1g2.json"
related_clocks = [["clk", "cfg_clk"]]

[vars]
layout = "build/1g2/flow"

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[files]
synth = "$layout/1_synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLK_PERIOD_PS = "833.3" }

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]
lef = "$layout/views/fakeregfile_128x64.lef"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the layout scripts after global placement"

[power]
mode = "func"
workload = "test=workload"
from_ns = "workload_from_ns"
to_ns = "workload_to_ns"
macro_mw.fakeregfile_128x64 = 2.4
macro_mw.fakeram7_64x256 = 4.8
