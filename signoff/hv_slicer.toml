include = ["signoff/hv_slicer.limits.toml", "signoff/hv_slicer.sources.toml", "signoff/hv_slicer.$grade.toml"]

# both clocks come from one source, cfg_clk divided by two outside the block
related_clocks = [["clk", "cfg_clk"]]

# The released grade runs clk at 1.0 GHz; -D grade=1g2 selects the 1.2 GHz grade,
# whose own file names it hv_slicer-1g2 and points at its build folder.
[vars]
grade = "1g0"

[files]
synth = "$layout/1_synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

# The platform's view draws its supply stripes 24 nm from 78 of its signal pins, so no
# wire reaches those pins cleanly; the layout uses a view with the stripes clipped to the
# macro's own M4 obstruction, as the profile macro's view has them.
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]
lef = "$layout/views/fakeregfile_128x64.lef"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the layout scripts after global placement"

[[allow]]
what = "unread_input"
names = ["hv_meta[6]", "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "metadata bit 6 is reserved (the flit header carries the table bit there), and AXI address bits 1:0 are ignored"

[power]
mode = "func"
workload = "test=workload"
from_ns = "workload_from_ns"
to_ns = "workload_to_ns"

[[rebuilt]]
committed = "signoff/hv_slicer.sources.toml"
built = "$layout/power_sources.toml"
