include = "signoff/txdfe.limits.toml"
design = "designs/txdfe.json"

[files]
synth = "build/txdfe/1_synth.v"
def = "build/txdfe/5_place.def"

# functional mode, scan enable held low
[[mode]]
name = "func"
sdc = ["constraints/txdfe_func.sdc"]

# scan shift, every clock at 5 ns and scan enable held high
[[mode]]
name = "scan_shift"
sdc = ["constraints/txdfe_scan.sdc"]

# scan ports idle in functional mode; a north-row partition's chain ends cross the
# south row on their way to the south edge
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

# the hardened partition, timed by its own views of each corner; its GDS comes
# from its routed layout
[[macro]]
name = "subband"
lef = "build/subband/subband.lef"
gds = "build/subband/subband.gds"
lib = { slow = "build/subband/subband_slow.lib", typical = "build/subband/subband_typical.lib", fast = "build/subband/subband_fast.lib" }

# the SRAMs inside the partitions; the kit ships no model of the 64x256 macro, so
# all three use the project's own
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
reason = "scan flops are swapped in after the floorplan and the chains stitched after placement"

[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot"]
reason = "the slave serves single transfers and ignores protection"

# raw resets, each released through the reset_sync of its region or partition
[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
modes = ["func"]
reason = "both resets are asserted asynchronously and released through a reset_sync in each region and partition"

[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
modes = ["scan_shift"]
reason = "reset_sync has no scan bypass, so the raw resets reach only its two flops in shift mode too"

# register handshake between hclk and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.req"]
reason = "the four-phase request enters the clk domain through u_reg_bank.u_req_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_bank.ack", "u_reg_bank.alive"]
reason = "the acknowledge and the clk domain's out-of-reset flag enter the hclk domain through u_ack_sync and u_alive_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.req_addr", "u_ahb_slave.req_write", "u_ahb_slave.req_wdata"]
reason = "held while the request is high; the clk side copies them only once the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bank.rdata"]
reason = "held while the acknowledge is high; the hclk side takes it only once the synchronized acknowledge is high"

# static drop: M9 fed at the assumed bumps, 50 um apart for each rail and offset
# by half a pitch, each its 16 um pad on the straps beneath (flow/txdfe/bumps.tcl
# writes these points from the grid)
[power]
sources.VDD = [
  ["M9", 19.980, 9.320],
  ["M9", 19.980, 13.320],
  ["M9", 19.980, 17.320],
  ["M9", 19.980, 21.320],
  ["M9", 9.180, 9.320],
  ["M9", 9.180, 13.320],
  ["M9", 9.180, 17.320],
  ["M9", 9.180, 21.320],
  ["M9", 19.980, 59.320],
  ["M9", 19.980, 63.320],
  ["M9", 19.980, 67.320],
  ["M9", 19.980, 71.320],
  ["M9", 9.180, 59.320],
  ["M9", 9.180, 63.320],
  ["M9", 9.180, 67.320],
  ["M9", 9.180, 71.320],
  ["M9", 19.980, 109.320],
  ["M9", 19.980, 113.320],
  ["M9", 19.980, 117.320],
  ["M9", 19.980, 121.320],
  ["M9", 9.180, 109.320],
  ["M9", 9.180, 113.320],
  ["M9", 9.180, 117.320],
  ["M9", 9.180, 121.320],
  ["M9", 19.980, 159.320],
  ["M9", 19.980, 163.320],
  ["M9", 19.980, 167.320],
  ["M9", 19.980, 171.320],
  ["M9", 9.180, 159.320],
  ["M9", 9.180, 163.320],
  ["M9", 9.180, 167.320],
  ["M9", 9.180, 171.320],
  ["M9", 19.980, 209.320],
  ["M9", 19.980, 213.320],
  ["M9", 19.980, 217.320],
  ["M9", 19.980, 221.320],
  ["M9", 9.180, 209.320],
  ["M9", 9.180, 213.320],
  ["M9", 9.180, 217.320],
  ["M9", 9.180, 221.320],
  ["M9", 19.980, 259.320],
  ["M9", 19.980, 263.320],
  ["M9", 19.980, 267.320],
  ["M9", 19.980, 271.320],
  ["M9", 9.180, 259.320],
  ["M9", 9.180, 263.320],
  ["M9", 9.180, 267.320],
  ["M9", 9.180, 271.320],
  ["M9", 73.980, 9.320],
  ["M9", 73.980, 13.320],
  ["M9", 73.980, 17.320],
  ["M9", 73.980, 21.320],
  ["M9", 63.180, 9.320],
  ["M9", 63.180, 13.320],
  ["M9", 63.180, 17.320],
  ["M9", 63.180, 21.320],
  ["M9", 73.980, 59.320],
  ["M9", 73.980, 63.320],
  ["M9", 73.980, 67.320],
  ["M9", 73.980, 71.320],
  ["M9", 63.180, 59.320],
  ["M9", 63.180, 63.320],
  ["M9", 63.180, 67.320],
  ["M9", 63.180, 71.320],
  ["M9", 73.980, 109.320],
  ["M9", 73.980, 113.320],
  ["M9", 73.980, 117.320],
  ["M9", 73.980, 121.320],
  ["M9", 63.180, 109.320],
  ["M9", 63.180, 113.320],
  ["M9", 63.180, 117.320],
  ["M9", 63.180, 121.320],
  ["M9", 73.980, 159.320],
  ["M9", 73.980, 163.320],
  ["M9", 73.980, 167.320],
  ["M9", 73.980, 171.320],
  ["M9", 63.180, 159.320],
  ["M9", 63.180, 163.320],
  ["M9", 63.180, 167.320],
  ["M9", 63.180, 171.320],
  ["M9", 73.980, 209.320],
  ["M9", 73.980, 213.320],
  ["M9", 73.980, 217.320],
  ["M9", 73.980, 221.320],
  ["M9", 63.180, 209.320],
  ["M9", 63.180, 213.320],
  ["M9", 63.180, 217.320],
  ["M9", 63.180, 221.320],
  ["M9", 73.980, 259.320],
  ["M9", 73.980, 263.320],
  ["M9", 73.980, 267.320],
  ["M9", 73.980, 271.320],
  ["M9", 63.180, 259.320],
  ["M9", 63.180, 263.320],
  ["M9", 63.180, 267.320],
  ["M9", 63.180, 271.320],
  ["M9", 117.180, 9.320],
  ["M9", 117.180, 13.320],
  ["M9", 117.180, 17.320],
  ["M9", 117.180, 21.320],
  ["M9", 117.180, 59.320],
  ["M9", 117.180, 63.320],
  ["M9", 117.180, 67.320],
  ["M9", 117.180, 71.320],
  ["M9", 117.180, 109.320],
  ["M9", 117.180, 113.320],
  ["M9", 117.180, 117.320],
  ["M9", 117.180, 121.320],
  ["M9", 117.180, 159.320],
  ["M9", 117.180, 163.320],
  ["M9", 117.180, 167.320],
  ["M9", 117.180, 171.320],
  ["M9", 117.180, 209.320],
  ["M9", 117.180, 213.320],
  ["M9", 117.180, 217.320],
  ["M9", 117.180, 221.320],
  ["M9", 117.180, 259.320],
  ["M9", 117.180, 263.320],
  ["M9", 117.180, 267.320],
  ["M9", 117.180, 271.320],
  ["M9", 171.180, 9.320],
  ["M9", 171.180, 13.320],
  ["M9", 171.180, 17.320],
  ["M9", 171.180, 21.320],
  ["M9", 160.380, 9.320],
  ["M9", 160.380, 13.320],
  ["M9", 160.380, 17.320],
  ["M9", 160.380, 21.320],
  ["M9", 171.180, 59.320],
  ["M9", 171.180, 63.320],
  ["M9", 171.180, 67.320],
  ["M9", 171.180, 71.320],
  ["M9", 160.380, 59.320],
  ["M9", 160.380, 63.320],
  ["M9", 160.380, 67.320],
  ["M9", 160.380, 71.320],
  ["M9", 171.180, 109.320],
  ["M9", 171.180, 113.320],
  ["M9", 171.180, 117.320],
  ["M9", 171.180, 121.320],
  ["M9", 160.380, 109.320],
  ["M9", 160.380, 113.320],
  ["M9", 160.380, 117.320],
  ["M9", 160.380, 121.320],
  ["M9", 171.180, 159.320],
  ["M9", 171.180, 163.320],
  ["M9", 171.180, 167.320],
  ["M9", 171.180, 171.320],
  ["M9", 160.380, 159.320],
  ["M9", 160.380, 163.320],
  ["M9", 160.380, 167.320],
  ["M9", 160.380, 171.320],
  ["M9", 171.180, 209.320],
  ["M9", 171.180, 213.320],
  ["M9", 171.180, 217.320],
  ["M9", 171.180, 221.320],
  ["M9", 160.380, 209.320],
  ["M9", 160.380, 213.320],
  ["M9", 160.380, 217.320],
  ["M9", 160.380, 221.320],
  ["M9", 171.180, 259.320],
  ["M9", 171.180, 263.320],
  ["M9", 171.180, 267.320],
  ["M9", 171.180, 271.320],
  ["M9", 160.380, 259.320],
  ["M9", 160.380, 263.320],
  ["M9", 160.380, 267.320],
  ["M9", 160.380, 271.320],
  ["M9", 214.380, 9.320],
  ["M9", 214.380, 13.320],
  ["M9", 214.380, 17.320],
  ["M9", 214.380, 21.320],
  ["M9", 214.380, 59.320],
  ["M9", 214.380, 63.320],
  ["M9", 214.380, 67.320],
  ["M9", 214.380, 71.320],
  ["M9", 214.380, 109.320],
  ["M9", 214.380, 113.320],
  ["M9", 214.380, 117.320],
  ["M9", 214.380, 121.320],
  ["M9", 214.380, 159.320],
  ["M9", 214.380, 163.320],
  ["M9", 214.380, 167.320],
  ["M9", 214.380, 171.320],
  ["M9", 214.380, 209.320],
  ["M9", 214.380, 213.320],
  ["M9", 214.380, 217.320],
  ["M9", 214.380, 221.320],
  ["M9", 214.380, 259.320],
  ["M9", 214.380, 263.320],
  ["M9", 214.380, 267.320],
  ["M9", 214.380, 271.320],
  ["M9", 268.380, 9.320],
  ["M9", 268.380, 13.320],
  ["M9", 268.380, 17.320],
  ["M9", 268.380, 21.320],
  ["M9", 268.380, 59.320],
  ["M9", 268.380, 63.320],
  ["M9", 268.380, 67.320],
  ["M9", 268.380, 71.320],
  ["M9", 268.380, 109.320],
  ["M9", 268.380, 113.320],
  ["M9", 268.380, 117.320],
  ["M9", 268.380, 121.320],
  ["M9", 268.380, 159.320],
  ["M9", 268.380, 163.320],
  ["M9", 268.380, 167.320],
  ["M9", 268.380, 171.320],
  ["M9", 268.380, 209.320],
  ["M9", 268.380, 213.320],
  ["M9", 268.380, 217.320],
  ["M9", 268.380, 221.320],
  ["M9", 268.380, 259.320],
  ["M9", 268.380, 263.320],
  ["M9", 268.380, 267.320],
  ["M9", 268.380, 271.320],
  ["M9", 322.380, 9.320],
  ["M9", 322.380, 13.320],
  ["M9", 322.380, 17.320],
  ["M9", 322.380, 21.320],
  ["M9", 311.580, 9.320],
  ["M9", 311.580, 13.320],
  ["M9", 311.580, 17.320],
  ["M9", 311.580, 21.320],
  ["M9", 322.380, 59.320],
  ["M9", 322.380, 63.320],
  ["M9", 322.380, 67.320],
  ["M9", 322.380, 71.320],
  ["M9", 311.580, 59.320],
  ["M9", 311.580, 63.320],
  ["M9", 311.580, 67.320],
  ["M9", 311.580, 71.320],
  ["M9", 322.380, 109.320],
  ["M9", 322.380, 113.320],
  ["M9", 322.380, 117.320],
  ["M9", 322.380, 121.320],
  ["M9", 311.580, 109.320],
  ["M9", 311.580, 113.320],
  ["M9", 311.580, 117.320],
  ["M9", 311.580, 121.320],
  ["M9", 322.380, 159.320],
  ["M9", 322.380, 163.320],
  ["M9", 322.380, 167.320],
  ["M9", 322.380, 171.320],
  ["M9", 311.580, 159.320],
  ["M9", 311.580, 163.320],
  ["M9", 311.580, 167.320],
  ["M9", 311.580, 171.320],
  ["M9", 322.380, 209.320],
  ["M9", 322.380, 213.320],
  ["M9", 322.380, 217.320],
  ["M9", 322.380, 221.320],
  ["M9", 311.580, 209.320],
  ["M9", 311.580, 213.320],
  ["M9", 311.580, 217.320],
  ["M9", 311.580, 221.320],
  ["M9", 322.380, 259.320],
  ["M9", 322.380, 263.320],
  ["M9", 322.380, 267.320],
  ["M9", 322.380, 271.320],
  ["M9", 311.580, 259.320],
  ["M9", 311.580, 263.320],
  ["M9", 311.580, 267.320],
  ["M9", 311.580, 271.320],
  ["M9", 365.580, 9.320],
  ["M9", 365.580, 13.320],
  ["M9", 365.580, 17.320],
  ["M9", 365.580, 21.320],
  ["M9", 365.580, 59.320],
  ["M9", 365.580, 63.320],
  ["M9", 365.580, 67.320],
  ["M9", 365.580, 71.320],
  ["M9", 365.580, 109.320],
  ["M9", 365.580, 113.320],
  ["M9", 365.580, 117.320],
  ["M9", 365.580, 121.320],
  ["M9", 365.580, 159.320],
  ["M9", 365.580, 163.320],
  ["M9", 365.580, 167.320],
  ["M9", 365.580, 171.320],
  ["M9", 365.580, 209.320],
  ["M9", 365.580, 213.320],
  ["M9", 365.580, 217.320],
  ["M9", 365.580, 221.320],
  ["M9", 365.580, 259.320],
  ["M9", 365.580, 263.320],
  ["M9", 365.580, 267.320],
  ["M9", 365.580, 271.320],
  ["M9", 419.580, 9.320],
  ["M9", 419.580, 13.320],
  ["M9", 419.580, 17.320],
  ["M9", 419.580, 21.320],
  ["M9", 408.780, 9.320],
  ["M9", 408.780, 13.320],
  ["M9", 408.780, 17.320],
  ["M9", 408.780, 21.320],
  ["M9", 419.580, 59.320],
  ["M9", 419.580, 63.320],
  ["M9", 419.580, 67.320],
  ["M9", 419.580, 71.320],
  ["M9", 408.780, 59.320],
  ["M9", 408.780, 63.320],
  ["M9", 408.780, 67.320],
  ["M9", 408.780, 71.320],
  ["M9", 419.580, 109.320],
  ["M9", 419.580, 113.320],
  ["M9", 419.580, 117.320],
  ["M9", 419.580, 121.320],
  ["M9", 408.780, 109.320],
  ["M9", 408.780, 113.320],
  ["M9", 408.780, 117.320],
  ["M9", 408.780, 121.320],
  ["M9", 419.580, 159.320],
  ["M9", 419.580, 163.320],
  ["M9", 419.580, 167.320],
  ["M9", 419.580, 171.320],
  ["M9", 408.780, 159.320],
  ["M9", 408.780, 163.320],
  ["M9", 408.780, 167.320],
  ["M9", 408.780, 171.320],
  ["M9", 419.580, 209.320],
  ["M9", 419.580, 213.320],
  ["M9", 419.580, 217.320],
  ["M9", 419.580, 221.320],
  ["M9", 408.780, 209.320],
  ["M9", 408.780, 213.320],
  ["M9", 408.780, 217.320],
  ["M9", 408.780, 221.320],
  ["M9", 419.580, 259.320],
  ["M9", 419.580, 263.320],
  ["M9", 419.580, 267.320],
  ["M9", 419.580, 271.320],
  ["M9", 408.780, 259.320],
  ["M9", 408.780, 263.320],
  ["M9", 408.780, 267.320],
  ["M9", 408.780, 271.320],
  ["M9", 473.580, 9.320],
  ["M9", 473.580, 13.320],
  ["M9", 473.580, 17.320],
  ["M9", 473.580, 21.320],
  ["M9", 462.780, 9.320],
  ["M9", 462.780, 13.320],
  ["M9", 462.780, 17.320],
  ["M9", 462.780, 21.320],
  ["M9", 473.580, 59.320],
  ["M9", 473.580, 63.320],
  ["M9", 473.580, 67.320],
  ["M9", 473.580, 71.320],
  ["M9", 462.780, 59.320],
  ["M9", 462.780, 63.320],
  ["M9", 462.780, 67.320],
  ["M9", 462.780, 71.320],
  ["M9", 473.580, 109.320],
  ["M9", 473.580, 113.320],
  ["M9", 473.580, 117.320],
  ["M9", 473.580, 121.320],
  ["M9", 462.780, 109.320],
  ["M9", 462.780, 113.320],
  ["M9", 462.780, 117.320],
  ["M9", 462.780, 121.320],
  ["M9", 473.580, 159.320],
  ["M9", 473.580, 163.320],
  ["M9", 473.580, 167.320],
  ["M9", 473.580, 171.320],
  ["M9", 462.780, 159.320],
  ["M9", 462.780, 163.320],
  ["M9", 462.780, 167.320],
  ["M9", 462.780, 171.320],
  ["M9", 473.580, 209.320],
  ["M9", 473.580, 213.320],
  ["M9", 473.580, 217.320],
  ["M9", 473.580, 221.320],
  ["M9", 462.780, 209.320],
  ["M9", 462.780, 213.320],
  ["M9", 462.780, 217.320],
  ["M9", 462.780, 221.320],
  ["M9", 473.580, 259.320],
  ["M9", 473.580, 263.320],
  ["M9", 473.580, 267.320],
  ["M9", 473.580, 271.320],
  ["M9", 462.780, 259.320],
  ["M9", 462.780, 263.320],
  ["M9", 462.780, 267.320],
  ["M9", 462.780, 271.320],
  ["M9", 516.780, 9.320],
  ["M9", 516.780, 13.320],
  ["M9", 516.780, 17.320],
  ["M9", 516.780, 21.320],
  ["M9", 516.780, 59.320],
  ["M9", 516.780, 63.320],
  ["M9", 516.780, 67.320],
  ["M9", 516.780, 71.320],
  ["M9", 516.780, 109.320],
  ["M9", 516.780, 113.320],
  ["M9", 516.780, 117.320],
  ["M9", 516.780, 121.320],
  ["M9", 516.780, 159.320],
  ["M9", 516.780, 163.320],
  ["M9", 516.780, 167.320],
  ["M9", 516.780, 171.320],
  ["M9", 516.780, 209.320],
  ["M9", 516.780, 213.320],
  ["M9", 516.780, 217.320],
  ["M9", 516.780, 221.320],
  ["M9", 516.780, 259.320],
  ["M9", 516.780, 263.320],
  ["M9", 516.780, 267.320],
  ["M9", 516.780, 271.320],
  ["M9", 570.780, 9.320],
  ["M9", 570.780, 13.320],
  ["M9", 570.780, 17.320],
  ["M9", 570.780, 21.320],
  ["M9", 559.980, 9.320],
  ["M9", 559.980, 13.320],
  ["M9", 559.980, 17.320],
  ["M9", 559.980, 21.320],
  ["M9", 570.780, 59.320],
  ["M9", 570.780, 63.320],
  ["M9", 570.780, 67.320],
  ["M9", 570.780, 71.320],
  ["M9", 559.980, 59.320],
  ["M9", 559.980, 63.320],
  ["M9", 559.980, 67.320],
  ["M9", 559.980, 71.320],
  ["M9", 570.780, 109.320],
  ["M9", 570.780, 113.320],
  ["M9", 570.780, 117.320],
  ["M9", 570.780, 121.320],
  ["M9", 559.980, 109.320],
  ["M9", 559.980, 113.320],
  ["M9", 559.980, 117.320],
  ["M9", 559.980, 121.320],
  ["M9", 570.780, 159.320],
  ["M9", 570.780, 163.320],
  ["M9", 570.780, 167.320],
  ["M9", 570.780, 171.320],
  ["M9", 559.980, 159.320],
  ["M9", 559.980, 163.320],
  ["M9", 559.980, 167.320],
  ["M9", 559.980, 171.320],
  ["M9", 570.780, 209.320],
  ["M9", 570.780, 213.320],
  ["M9", 570.780, 217.320],
  ["M9", 570.780, 221.320],
  ["M9", 559.980, 209.320],
  ["M9", 559.980, 213.320],
  ["M9", 559.980, 217.320],
  ["M9", 559.980, 221.320],
  ["M9", 570.780, 259.320],
  ["M9", 570.780, 263.320],
  ["M9", 570.780, 267.320],
  ["M9", 570.780, 271.320],
  ["M9", 559.980, 259.320],
  ["M9", 559.980, 263.320],
  ["M9", 559.980, 267.320],
  ["M9", 559.980, 271.320]
]
sources.VSS = [
  ["M9", 46.980, 34.320],
  ["M9", 46.980, 38.320],
  ["M9", 46.980, 42.320],
  ["M9", 46.980, 46.320],
  ["M9", 36.180, 34.320],
  ["M9", 36.180, 38.320],
  ["M9", 36.180, 42.320],
  ["M9", 36.180, 46.320],
  ["M9", 46.980, 84.320],
  ["M9", 46.980, 88.320],
  ["M9", 46.980, 92.320],
  ["M9", 46.980, 96.320],
  ["M9", 36.180, 84.320],
  ["M9", 36.180, 88.320],
  ["M9", 36.180, 92.320],
  ["M9", 36.180, 96.320],
  ["M9", 46.980, 134.320],
  ["M9", 46.980, 138.320],
  ["M9", 46.980, 142.320],
  ["M9", 46.980, 146.320],
  ["M9", 36.180, 134.320],
  ["M9", 36.180, 138.320],
  ["M9", 36.180, 142.320],
  ["M9", 36.180, 146.320],
  ["M9", 46.980, 184.320],
  ["M9", 46.980, 188.320],
  ["M9", 46.980, 192.320],
  ["M9", 46.980, 196.320],
  ["M9", 36.180, 184.320],
  ["M9", 36.180, 188.320],
  ["M9", 36.180, 192.320],
  ["M9", 36.180, 196.320],
  ["M9", 46.980, 234.320],
  ["M9", 46.980, 238.320],
  ["M9", 46.980, 242.320],
  ["M9", 46.980, 246.320],
  ["M9", 36.180, 234.320],
  ["M9", 36.180, 238.320],
  ["M9", 36.180, 242.320],
  ["M9", 36.180, 246.320],
  ["M9", 46.980, 284.320],
  ["M9", 46.980, 288.320],
  ["M9", 46.980, 292.320],
  ["M9", 46.980, 296.320],
  ["M9", 36.180, 284.320],
  ["M9", 36.180, 288.320],
  ["M9", 36.180, 292.320],
  ["M9", 36.180, 296.320],
  ["M9", 90.180, 34.320],
  ["M9", 90.180, 38.320],
  ["M9", 90.180, 42.320],
  ["M9", 90.180, 46.320],
  ["M9", 90.180, 84.320],
  ["M9", 90.180, 88.320],
  ["M9", 90.180, 92.320],
  ["M9", 90.180, 96.320],
  ["M9", 90.180, 134.320],
  ["M9", 90.180, 138.320],
  ["M9", 90.180, 142.320],
  ["M9", 90.180, 146.320],
  ["M9", 90.180, 184.320],
  ["M9", 90.180, 188.320],
  ["M9", 90.180, 192.320],
  ["M9", 90.180, 196.320],
  ["M9", 90.180, 234.320],
  ["M9", 90.180, 238.320],
  ["M9", 90.180, 242.320],
  ["M9", 90.180, 246.320],
  ["M9", 90.180, 284.320],
  ["M9", 90.180, 288.320],
  ["M9", 90.180, 292.320],
  ["M9", 90.180, 296.320],
  ["M9", 144.180, 34.320],
  ["M9", 144.180, 38.320],
  ["M9", 144.180, 42.320],
  ["M9", 144.180, 46.320],
  ["M9", 144.180, 84.320],
  ["M9", 144.180, 88.320],
  ["M9", 144.180, 92.320],
  ["M9", 144.180, 96.320],
  ["M9", 144.180, 134.320],
  ["M9", 144.180, 138.320],
  ["M9", 144.180, 142.320],
  ["M9", 144.180, 146.320],
  ["M9", 144.180, 184.320],
  ["M9", 144.180, 188.320],
  ["M9", 144.180, 192.320],
  ["M9", 144.180, 196.320],
  ["M9", 144.180, 234.320],
  ["M9", 144.180, 238.320],
  ["M9", 144.180, 242.320],
  ["M9", 144.180, 246.320],
  ["M9", 144.180, 284.320],
  ["M9", 144.180, 288.320],
  ["M9", 144.180, 292.320],
  ["M9", 144.180, 296.320],
  ["M9", 198.180, 34.320],
  ["M9", 198.180, 38.320],
  ["M9", 198.180, 42.320],
  ["M9", 198.180, 46.320],
  ["M9", 187.380, 34.320],
  ["M9", 187.380, 38.320],
  ["M9", 187.380, 42.320],
  ["M9", 187.380, 46.320],
  ["M9", 198.180, 84.320],
  ["M9", 198.180, 88.320],
  ["M9", 198.180, 92.320],
  ["M9", 198.180, 96.320],
  ["M9", 187.380, 84.320],
  ["M9", 187.380, 88.320],
  ["M9", 187.380, 92.320],
  ["M9", 187.380, 96.320],
  ["M9", 198.180, 134.320],
  ["M9", 198.180, 138.320],
  ["M9", 198.180, 142.320],
  ["M9", 198.180, 146.320],
  ["M9", 187.380, 134.320],
  ["M9", 187.380, 138.320],
  ["M9", 187.380, 142.320],
  ["M9", 187.380, 146.320],
  ["M9", 198.180, 184.320],
  ["M9", 198.180, 188.320],
  ["M9", 198.180, 192.320],
  ["M9", 198.180, 196.320],
  ["M9", 187.380, 184.320],
  ["M9", 187.380, 188.320],
  ["M9", 187.380, 192.320],
  ["M9", 187.380, 196.320],
  ["M9", 198.180, 234.320],
  ["M9", 198.180, 238.320],
  ["M9", 198.180, 242.320],
  ["M9", 198.180, 246.320],
  ["M9", 187.380, 234.320],
  ["M9", 187.380, 238.320],
  ["M9", 187.380, 242.320],
  ["M9", 187.380, 246.320],
  ["M9", 198.180, 284.320],
  ["M9", 198.180, 288.320],
  ["M9", 198.180, 292.320],
  ["M9", 198.180, 296.320],
  ["M9", 187.380, 284.320],
  ["M9", 187.380, 288.320],
  ["M9", 187.380, 292.320],
  ["M9", 187.380, 296.320],
  ["M9", 241.380, 34.320],
  ["M9", 241.380, 38.320],
  ["M9", 241.380, 42.320],
  ["M9", 241.380, 46.320],
  ["M9", 241.380, 84.320],
  ["M9", 241.380, 88.320],
  ["M9", 241.380, 92.320],
  ["M9", 241.380, 96.320],
  ["M9", 241.380, 134.320],
  ["M9", 241.380, 138.320],
  ["M9", 241.380, 142.320],
  ["M9", 241.380, 146.320],
  ["M9", 241.380, 184.320],
  ["M9", 241.380, 188.320],
  ["M9", 241.380, 192.320],
  ["M9", 241.380, 196.320],
  ["M9", 241.380, 234.320],
  ["M9", 241.380, 238.320],
  ["M9", 241.380, 242.320],
  ["M9", 241.380, 246.320],
  ["M9", 241.380, 284.320],
  ["M9", 241.380, 288.320],
  ["M9", 241.380, 292.320],
  ["M9", 241.380, 296.320],
  ["M9", 295.380, 34.320],
  ["M9", 295.380, 38.320],
  ["M9", 295.380, 42.320],
  ["M9", 295.380, 46.320],
  ["M9", 284.580, 34.320],
  ["M9", 284.580, 38.320],
  ["M9", 284.580, 42.320],
  ["M9", 284.580, 46.320],
  ["M9", 295.380, 84.320],
  ["M9", 295.380, 88.320],
  ["M9", 295.380, 92.320],
  ["M9", 295.380, 96.320],
  ["M9", 284.580, 84.320],
  ["M9", 284.580, 88.320],
  ["M9", 284.580, 92.320],
  ["M9", 284.580, 96.320],
  ["M9", 295.380, 134.320],
  ["M9", 295.380, 138.320],
  ["M9", 295.380, 142.320],
  ["M9", 295.380, 146.320],
  ["M9", 284.580, 134.320],
  ["M9", 284.580, 138.320],
  ["M9", 284.580, 142.320],
  ["M9", 284.580, 146.320],
  ["M9", 295.380, 184.320],
  ["M9", 295.380, 188.320],
  ["M9", 295.380, 192.320],
  ["M9", 295.380, 196.320],
  ["M9", 284.580, 184.320],
  ["M9", 284.580, 188.320],
  ["M9", 284.580, 192.320],
  ["M9", 284.580, 196.320],
  ["M9", 295.380, 234.320],
  ["M9", 295.380, 238.320],
  ["M9", 295.380, 242.320],
  ["M9", 295.380, 246.320],
  ["M9", 284.580, 234.320],
  ["M9", 284.580, 238.320],
  ["M9", 284.580, 242.320],
  ["M9", 284.580, 246.320],
  ["M9", 295.380, 284.320],
  ["M9", 295.380, 288.320],
  ["M9", 295.380, 292.320],
  ["M9", 295.380, 296.320],
  ["M9", 284.580, 284.320],
  ["M9", 284.580, 288.320],
  ["M9", 284.580, 292.320],
  ["M9", 284.580, 296.320],
  ["M9", 349.380, 34.320],
  ["M9", 349.380, 38.320],
  ["M9", 349.380, 42.320],
  ["M9", 349.380, 46.320],
  ["M9", 338.580, 34.320],
  ["M9", 338.580, 38.320],
  ["M9", 338.580, 42.320],
  ["M9", 338.580, 46.320],
  ["M9", 349.380, 84.320],
  ["M9", 349.380, 88.320],
  ["M9", 349.380, 92.320],
  ["M9", 349.380, 96.320],
  ["M9", 338.580, 84.320],
  ["M9", 338.580, 88.320],
  ["M9", 338.580, 92.320],
  ["M9", 338.580, 96.320],
  ["M9", 349.380, 134.320],
  ["M9", 349.380, 138.320],
  ["M9", 349.380, 142.320],
  ["M9", 349.380, 146.320],
  ["M9", 338.580, 134.320],
  ["M9", 338.580, 138.320],
  ["M9", 338.580, 142.320],
  ["M9", 338.580, 146.320],
  ["M9", 349.380, 184.320],
  ["M9", 349.380, 188.320],
  ["M9", 349.380, 192.320],
  ["M9", 349.380, 196.320],
  ["M9", 338.580, 184.320],
  ["M9", 338.580, 188.320],
  ["M9", 338.580, 192.320],
  ["M9", 338.580, 196.320],
  ["M9", 349.380, 234.320],
  ["M9", 349.380, 238.320],
  ["M9", 349.380, 242.320],
  ["M9", 349.380, 246.320],
  ["M9", 338.580, 234.320],
  ["M9", 338.580, 238.320],
  ["M9", 338.580, 242.320],
  ["M9", 338.580, 246.320],
  ["M9", 349.380, 284.320],
  ["M9", 349.380, 288.320],
  ["M9", 349.380, 292.320],
  ["M9", 349.380, 296.320],
  ["M9", 338.580, 284.320],
  ["M9", 338.580, 288.320],
  ["M9", 338.580, 292.320],
  ["M9", 338.580, 296.320],
  ["M9", 392.580, 34.320],
  ["M9", 392.580, 38.320],
  ["M9", 392.580, 42.320],
  ["M9", 392.580, 46.320],
  ["M9", 392.580, 84.320],
  ["M9", 392.580, 88.320],
  ["M9", 392.580, 92.320],
  ["M9", 392.580, 96.320],
  ["M9", 392.580, 134.320],
  ["M9", 392.580, 138.320],
  ["M9", 392.580, 142.320],
  ["M9", 392.580, 146.320],
  ["M9", 392.580, 184.320],
  ["M9", 392.580, 188.320],
  ["M9", 392.580, 192.320],
  ["M9", 392.580, 196.320],
  ["M9", 392.580, 234.320],
  ["M9", 392.580, 238.320],
  ["M9", 392.580, 242.320],
  ["M9", 392.580, 246.320],
  ["M9", 392.580, 284.320],
  ["M9", 392.580, 288.320],
  ["M9", 392.580, 292.320],
  ["M9", 392.580, 296.320],
  ["M9", 446.580, 34.320],
  ["M9", 446.580, 38.320],
  ["M9", 446.580, 42.320],
  ["M9", 446.580, 46.320],
  ["M9", 435.780, 34.320],
  ["M9", 435.780, 38.320],
  ["M9", 435.780, 42.320],
  ["M9", 435.780, 46.320],
  ["M9", 446.580, 84.320],
  ["M9", 446.580, 88.320],
  ["M9", 446.580, 92.320],
  ["M9", 446.580, 96.320],
  ["M9", 435.780, 84.320],
  ["M9", 435.780, 88.320],
  ["M9", 435.780, 92.320],
  ["M9", 435.780, 96.320],
  ["M9", 446.580, 134.320],
  ["M9", 446.580, 138.320],
  ["M9", 446.580, 142.320],
  ["M9", 446.580, 146.320],
  ["M9", 435.780, 134.320],
  ["M9", 435.780, 138.320],
  ["M9", 435.780, 142.320],
  ["M9", 435.780, 146.320],
  ["M9", 446.580, 184.320],
  ["M9", 446.580, 188.320],
  ["M9", 446.580, 192.320],
  ["M9", 446.580, 196.320],
  ["M9", 435.780, 184.320],
  ["M9", 435.780, 188.320],
  ["M9", 435.780, 192.320],
  ["M9", 435.780, 196.320],
  ["M9", 446.580, 234.320],
  ["M9", 446.580, 238.320],
  ["M9", 446.580, 242.320],
  ["M9", 446.580, 246.320],
  ["M9", 435.780, 234.320],
  ["M9", 435.780, 238.320],
  ["M9", 435.780, 242.320],
  ["M9", 435.780, 246.320],
  ["M9", 446.580, 284.320],
  ["M9", 446.580, 288.320],
  ["M9", 446.580, 292.320],
  ["M9", 446.580, 296.320],
  ["M9", 435.780, 284.320],
  ["M9", 435.780, 288.320],
  ["M9", 435.780, 292.320],
  ["M9", 435.780, 296.320],
  ["M9", 489.780, 34.320],
  ["M9", 489.780, 38.320],
  ["M9", 489.780, 42.320],
  ["M9", 489.780, 46.320],
  ["M9", 489.780, 84.320],
  ["M9", 489.780, 88.320],
  ["M9", 489.780, 92.320],
  ["M9", 489.780, 96.320],
  ["M9", 489.780, 134.320],
  ["M9", 489.780, 138.320],
  ["M9", 489.780, 142.320],
  ["M9", 489.780, 146.320],
  ["M9", 489.780, 184.320],
  ["M9", 489.780, 188.320],
  ["M9", 489.780, 192.320],
  ["M9", 489.780, 196.320],
  ["M9", 489.780, 234.320],
  ["M9", 489.780, 238.320],
  ["M9", 489.780, 242.320],
  ["M9", 489.780, 246.320],
  ["M9", 489.780, 284.320],
  ["M9", 489.780, 288.320],
  ["M9", 489.780, 292.320],
  ["M9", 489.780, 296.320],
  ["M9", 543.780, 34.320],
  ["M9", 543.780, 38.320],
  ["M9", 543.780, 42.320],
  ["M9", 543.780, 46.320],
  ["M9", 543.780, 84.320],
  ["M9", 543.780, 88.320],
  ["M9", 543.780, 92.320],
  ["M9", 543.780, 96.320],
  ["M9", 543.780, 134.320],
  ["M9", 543.780, 138.320],
  ["M9", 543.780, 142.320],
  ["M9", 543.780, 146.320],
  ["M9", 543.780, 184.320],
  ["M9", 543.780, 188.320],
  ["M9", 543.780, 192.320],
  ["M9", 543.780, 196.320],
  ["M9", 543.780, 234.320],
  ["M9", 543.780, 238.320],
  ["M9", 543.780, 242.320],
  ["M9", 543.780, 246.320],
  ["M9", 543.780, 284.320],
  ["M9", 543.780, 288.320],
  ["M9", 543.780, 292.320],
  ["M9", 543.780, 296.320],
  ["M9", 597.780, 34.320],
  ["M9", 597.780, 38.320],
  ["M9", 597.780, 42.320],
  ["M9", 597.780, 46.320],
  ["M9", 586.980, 34.320],
  ["M9", 586.980, 38.320],
  ["M9", 586.980, 42.320],
  ["M9", 586.980, 46.320],
  ["M9", 597.780, 84.320],
  ["M9", 597.780, 88.320],
  ["M9", 597.780, 92.320],
  ["M9", 597.780, 96.320],
  ["M9", 586.980, 84.320],
  ["M9", 586.980, 88.320],
  ["M9", 586.980, 92.320],
  ["M9", 586.980, 96.320],
  ["M9", 597.780, 134.320],
  ["M9", 597.780, 138.320],
  ["M9", 597.780, 142.320],
  ["M9", 597.780, 146.320],
  ["M9", 586.980, 134.320],
  ["M9", 586.980, 138.320],
  ["M9", 586.980, 142.320],
  ["M9", 586.980, 146.320],
  ["M9", 597.780, 184.320],
  ["M9", 597.780, 188.320],
  ["M9", 597.780, 192.320],
  ["M9", 597.780, 196.320],
  ["M9", 586.980, 184.320],
  ["M9", 586.980, 188.320],
  ["M9", 586.980, 192.320],
  ["M9", 586.980, 196.320],
  ["M9", 597.780, 234.320],
  ["M9", 597.780, 238.320],
  ["M9", 597.780, 242.320],
  ["M9", 597.780, 246.320],
  ["M9", 586.980, 234.320],
  ["M9", 586.980, 238.320],
  ["M9", 586.980, 242.320],
  ["M9", 586.980, 246.320],
  ["M9", 597.780, 284.320],
  ["M9", 597.780, 288.320],
  ["M9", 597.780, 292.320],
  ["M9", 597.780, 296.320],
  ["M9", 586.980, 284.320],
  ["M9", 586.980, 288.320],
  ["M9", 586.980, 292.320],
  ["M9", 586.980, 296.320]
]
