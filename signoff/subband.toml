include = "signoff/subband.limits.toml"
design = "designs/subband.json"

[files]
synth = "build/subband/1_synth.v"
def = "build/subband/10_final.def"
gds = "build/subband/subband.gds"

# functional mode, scan enable held low
[[mode]]
name = "func"
sdc = ["constraints/subband_func.sdc"]

# scan shift, every clock at 5 ns and scan enable held high
[[mode]]
name = "scan_shift"
sdc = ["constraints/subband_scan.sdc"]

# port budgets from the bus plan: every port is registered at the boundary, and the
# top's side of each path is one band station and at most one band segment
[[timing.port]]
name = "sym_*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "cw_*"
modes = ["func"]
input_ns = [0.0, 0.450]

[[timing.port]]
name = "tim_*"
modes = ["func"]
input_ns = [0.0, 0.450]

[[timing.port]]
name = "smp_*"
modes = ["func"]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "sts_*"
modes = ["func"]
output_ns = [0.0, 0.450]

# scan ports idle in functional mode, where a chain's first and last flops may
# stand anywhere in the partition
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.200]
output_ns = [0.0, 0.200]

# in shift mode the tester drives and samples every port at 5 ns
[[timing.port]]
name = "*"
modes = ["scan_shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# a top repeater drives every input, and every output sees a top repeater and its wire
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# the kit ships no model of the 64x256 macro, so all three use the project's own
[[macro]]
name = "fakeram_256x64"
model = ["sim/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/macros/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the raw reset is asserted asynchronously and released through the partition's reset_sync"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["scan_shift"]
reason = "reset_sync has no scan bypass, so the raw reset reaches only its two flops in shift mode too"

# the subband index is decoded by the top's steering, which drives this
# partition's own sym_valid; the tag bus is shared by all six partitions
[[allow]]
what = "unread_input"
names = ["sym_tag[0]", "sym_tag[1]", "sym_tag[2]"]
reason = "the steering at the top decodes the subband index into each partition's own valid"
