include = "signoff/txdfe.limits.toml"
design = "designs/txdfe.json"

[files]
synth = "build/txdfe/1_synth.v"
def = "build/txdfe/10_final.def"
gds = "build/txdfe/txdfe.gds"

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

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "a transfer starts on htrans[1], so the slave serves NONSEQ and SEQ alike"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]",
  "ahb_hwdata[31]"]
reason = "the widest written register, ERROR with the alignment flags in bits 25:20, has 26 bits"

# raw resets, each released through the reset_sync of its region or partition
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_subband0.rst_n", "u_subband1.rst_n", "u_subband2.rst_n", "u_subband3.rst_n", "u_subband4.rst_n", "u_subband5.rst_n"]
reason = "each partition takes the raw reset into its own reset_sync, which the partition's own run checks"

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
# 72 bumps, 432 points
sources.VDD = [
  ["M9", 30.780, 15.800],
  ["M9", 30.780, 19.800],
  ["M9", 30.780, 23.800],
  ["M9", 30.780, 27.800],
  ["M9", 30.780, 65.800],
  ["M9", 30.780, 69.800],
  ["M9", 30.780, 73.800],
  ["M9", 30.780, 77.800],
  ["M9", 30.780, 115.800],
  ["M9", 30.780, 119.800],
  ["M9", 30.780, 123.800],
  ["M9", 30.780, 127.800],
  ["M9", 30.780, 165.800],
  ["M9", 30.780, 169.800],
  ["M9", 30.780, 173.800],
  ["M9", 30.780, 177.800],
  ["M9", 30.780, 215.800],
  ["M9", 30.780, 219.800],
  ["M9", 30.780, 223.800],
  ["M9", 30.780, 227.800],
  ["M9", 30.780, 265.800],
  ["M9", 30.780, 269.800],
  ["M9", 30.780, 273.800],
  ["M9", 30.780, 277.800],
  ["M9", 84.780, 15.800],
  ["M9", 84.780, 19.800],
  ["M9", 84.780, 23.800],
  ["M9", 84.780, 27.800],
  ["M9", 73.980, 15.800],
  ["M9", 73.980, 19.800],
  ["M9", 73.980, 23.800],
  ["M9", 73.980, 27.800],
  ["M9", 84.780, 65.800],
  ["M9", 84.780, 69.800],
  ["M9", 84.780, 73.800],
  ["M9", 84.780, 77.800],
  ["M9", 73.980, 65.800],
  ["M9", 73.980, 69.800],
  ["M9", 73.980, 73.800],
  ["M9", 73.980, 77.800],
  ["M9", 84.780, 115.800],
  ["M9", 84.780, 119.800],
  ["M9", 84.780, 123.800],
  ["M9", 84.780, 127.800],
  ["M9", 73.980, 115.800],
  ["M9", 73.980, 119.800],
  ["M9", 73.980, 123.800],
  ["M9", 73.980, 127.800],
  ["M9", 84.780, 165.800],
  ["M9", 84.780, 169.800],
  ["M9", 84.780, 173.800],
  ["M9", 84.780, 177.800],
  ["M9", 73.980, 165.800],
  ["M9", 73.980, 169.800],
  ["M9", 73.980, 173.800],
  ["M9", 73.980, 177.800],
  ["M9", 84.780, 215.800],
  ["M9", 84.780, 219.800],
  ["M9", 84.780, 223.800],
  ["M9", 84.780, 227.800],
  ["M9", 73.980, 215.800],
  ["M9", 73.980, 219.800],
  ["M9", 73.980, 223.800],
  ["M9", 73.980, 227.800],
  ["M9", 84.780, 265.800],
  ["M9", 84.780, 269.800],
  ["M9", 84.780, 273.800],
  ["M9", 84.780, 277.800],
  ["M9", 73.980, 265.800],
  ["M9", 73.980, 269.800],
  ["M9", 73.980, 273.800],
  ["M9", 73.980, 277.800],
  ["M9", 138.780, 15.800],
  ["M9", 138.780, 19.800],
  ["M9", 138.780, 23.800],
  ["M9", 138.780, 27.800],
  ["M9", 127.980, 15.800],
  ["M9", 127.980, 19.800],
  ["M9", 127.980, 23.800],
  ["M9", 127.980, 27.800],
  ["M9", 138.780, 65.800],
  ["M9", 138.780, 69.800],
  ["M9", 138.780, 73.800],
  ["M9", 138.780, 77.800],
  ["M9", 127.980, 65.800],
  ["M9", 127.980, 69.800],
  ["M9", 127.980, 73.800],
  ["M9", 127.980, 77.800],
  ["M9", 138.780, 115.800],
  ["M9", 138.780, 119.800],
  ["M9", 138.780, 123.800],
  ["M9", 138.780, 127.800],
  ["M9", 127.980, 115.800],
  ["M9", 127.980, 119.800],
  ["M9", 127.980, 123.800],
  ["M9", 127.980, 127.800],
  ["M9", 138.780, 165.800],
  ["M9", 138.780, 169.800],
  ["M9", 138.780, 173.800],
  ["M9", 138.780, 177.800],
  ["M9", 127.980, 165.800],
  ["M9", 127.980, 169.800],
  ["M9", 127.980, 173.800],
  ["M9", 127.980, 177.800],
  ["M9", 138.780, 215.800],
  ["M9", 138.780, 219.800],
  ["M9", 138.780, 223.800],
  ["M9", 138.780, 227.800],
  ["M9", 127.980, 215.800],
  ["M9", 127.980, 219.800],
  ["M9", 127.980, 223.800],
  ["M9", 127.980, 227.800],
  ["M9", 138.780, 265.800],
  ["M9", 138.780, 269.800],
  ["M9", 138.780, 273.800],
  ["M9", 138.780, 277.800],
  ["M9", 127.980, 265.800],
  ["M9", 127.980, 269.800],
  ["M9", 127.980, 273.800],
  ["M9", 127.980, 277.800],
  ["M9", 181.980, 15.800],
  ["M9", 181.980, 19.800],
  ["M9", 181.980, 23.800],
  ["M9", 181.980, 27.800],
  ["M9", 181.980, 65.800],
  ["M9", 181.980, 69.800],
  ["M9", 181.980, 73.800],
  ["M9", 181.980, 77.800],
  ["M9", 181.980, 115.800],
  ["M9", 181.980, 119.800],
  ["M9", 181.980, 123.800],
  ["M9", 181.980, 127.800],
  ["M9", 181.980, 165.800],
  ["M9", 181.980, 169.800],
  ["M9", 181.980, 173.800],
  ["M9", 181.980, 177.800],
  ["M9", 181.980, 215.800],
  ["M9", 181.980, 219.800],
  ["M9", 181.980, 223.800],
  ["M9", 181.980, 227.800],
  ["M9", 181.980, 265.800],
  ["M9", 181.980, 269.800],
  ["M9", 181.980, 273.800],
  ["M9", 181.980, 277.800],
  ["M9", 235.980, 15.800],
  ["M9", 235.980, 19.800],
  ["M9", 235.980, 23.800],
  ["M9", 235.980, 27.800],
  ["M9", 225.180, 15.800],
  ["M9", 225.180, 19.800],
  ["M9", 225.180, 23.800],
  ["M9", 225.180, 27.800],
  ["M9", 235.980, 65.800],
  ["M9", 235.980, 69.800],
  ["M9", 235.980, 73.800],
  ["M9", 235.980, 77.800],
  ["M9", 225.180, 65.800],
  ["M9", 225.180, 69.800],
  ["M9", 225.180, 73.800],
  ["M9", 225.180, 77.800],
  ["M9", 235.980, 115.800],
  ["M9", 235.980, 119.800],
  ["M9", 235.980, 123.800],
  ["M9", 235.980, 127.800],
  ["M9", 225.180, 115.800],
  ["M9", 225.180, 119.800],
  ["M9", 225.180, 123.800],
  ["M9", 225.180, 127.800],
  ["M9", 235.980, 165.800],
  ["M9", 235.980, 169.800],
  ["M9", 235.980, 173.800],
  ["M9", 235.980, 177.800],
  ["M9", 225.180, 165.800],
  ["M9", 225.180, 169.800],
  ["M9", 225.180, 173.800],
  ["M9", 225.180, 177.800],
  ["M9", 235.980, 215.800],
  ["M9", 235.980, 219.800],
  ["M9", 235.980, 223.800],
  ["M9", 235.980, 227.800],
  ["M9", 225.180, 215.800],
  ["M9", 225.180, 219.800],
  ["M9", 225.180, 223.800],
  ["M9", 225.180, 227.800],
  ["M9", 235.980, 265.800],
  ["M9", 235.980, 269.800],
  ["M9", 235.980, 273.800],
  ["M9", 235.980, 277.800],
  ["M9", 225.180, 265.800],
  ["M9", 225.180, 269.800],
  ["M9", 225.180, 273.800],
  ["M9", 225.180, 277.800],
  ["M9", 279.180, 15.800],
  ["M9", 279.180, 19.800],
  ["M9", 279.180, 23.800],
  ["M9", 279.180, 27.800],
  ["M9", 279.180, 65.800],
  ["M9", 279.180, 69.800],
  ["M9", 279.180, 73.800],
  ["M9", 279.180, 77.800],
  ["M9", 279.180, 115.800],
  ["M9", 279.180, 119.800],
  ["M9", 279.180, 123.800],
  ["M9", 279.180, 127.800],
  ["M9", 279.180, 165.800],
  ["M9", 279.180, 169.800],
  ["M9", 279.180, 173.800],
  ["M9", 279.180, 177.800],
  ["M9", 279.180, 215.800],
  ["M9", 279.180, 219.800],
  ["M9", 279.180, 223.800],
  ["M9", 279.180, 227.800],
  ["M9", 279.180, 265.800],
  ["M9", 279.180, 269.800],
  ["M9", 279.180, 273.800],
  ["M9", 279.180, 277.800],
  ["M9", 333.180, 15.800],
  ["M9", 333.180, 19.800],
  ["M9", 333.180, 23.800],
  ["M9", 333.180, 27.800],
  ["M9", 333.180, 65.800],
  ["M9", 333.180, 69.800],
  ["M9", 333.180, 73.800],
  ["M9", 333.180, 77.800],
  ["M9", 333.180, 115.800],
  ["M9", 333.180, 119.800],
  ["M9", 333.180, 123.800],
  ["M9", 333.180, 127.800],
  ["M9", 333.180, 165.800],
  ["M9", 333.180, 169.800],
  ["M9", 333.180, 173.800],
  ["M9", 333.180, 177.800],
  ["M9", 333.180, 215.800],
  ["M9", 333.180, 219.800],
  ["M9", 333.180, 223.800],
  ["M9", 333.180, 227.800],
  ["M9", 333.180, 265.800],
  ["M9", 333.180, 269.800],
  ["M9", 333.180, 273.800],
  ["M9", 333.180, 277.800],
  ["M9", 387.180, 15.800],
  ["M9", 387.180, 19.800],
  ["M9", 387.180, 23.800],
  ["M9", 387.180, 27.800],
  ["M9", 376.380, 15.800],
  ["M9", 376.380, 19.800],
  ["M9", 376.380, 23.800],
  ["M9", 376.380, 27.800],
  ["M9", 387.180, 65.800],
  ["M9", 387.180, 69.800],
  ["M9", 387.180, 73.800],
  ["M9", 387.180, 77.800],
  ["M9", 376.380, 65.800],
  ["M9", 376.380, 69.800],
  ["M9", 376.380, 73.800],
  ["M9", 376.380, 77.800],
  ["M9", 387.180, 115.800],
  ["M9", 387.180, 119.800],
  ["M9", 387.180, 123.800],
  ["M9", 387.180, 127.800],
  ["M9", 376.380, 115.800],
  ["M9", 376.380, 119.800],
  ["M9", 376.380, 123.800],
  ["M9", 376.380, 127.800],
  ["M9", 387.180, 165.800],
  ["M9", 387.180, 169.800],
  ["M9", 387.180, 173.800],
  ["M9", 387.180, 177.800],
  ["M9", 376.380, 165.800],
  ["M9", 376.380, 169.800],
  ["M9", 376.380, 173.800],
  ["M9", 376.380, 177.800],
  ["M9", 387.180, 215.800],
  ["M9", 387.180, 219.800],
  ["M9", 387.180, 223.800],
  ["M9", 387.180, 227.800],
  ["M9", 376.380, 215.800],
  ["M9", 376.380, 219.800],
  ["M9", 376.380, 223.800],
  ["M9", 376.380, 227.800],
  ["M9", 387.180, 265.800],
  ["M9", 387.180, 269.800],
  ["M9", 387.180, 273.800],
  ["M9", 387.180, 277.800],
  ["M9", 376.380, 265.800],
  ["M9", 376.380, 269.800],
  ["M9", 376.380, 273.800],
  ["M9", 376.380, 277.800],
  ["M9", 430.380, 15.800],
  ["M9", 430.380, 19.800],
  ["M9", 430.380, 23.800],
  ["M9", 430.380, 27.800],
  ["M9", 430.380, 65.800],
  ["M9", 430.380, 69.800],
  ["M9", 430.380, 73.800],
  ["M9", 430.380, 77.800],
  ["M9", 430.380, 115.800],
  ["M9", 430.380, 119.800],
  ["M9", 430.380, 123.800],
  ["M9", 430.380, 127.800],
  ["M9", 430.380, 165.800],
  ["M9", 430.380, 169.800],
  ["M9", 430.380, 173.800],
  ["M9", 430.380, 177.800],
  ["M9", 430.380, 215.800],
  ["M9", 430.380, 219.800],
  ["M9", 430.380, 223.800],
  ["M9", 430.380, 227.800],
  ["M9", 430.380, 265.800],
  ["M9", 430.380, 269.800],
  ["M9", 430.380, 273.800],
  ["M9", 430.380, 277.800],
  ["M9", 484.380, 15.800],
  ["M9", 484.380, 19.800],
  ["M9", 484.380, 23.800],
  ["M9", 484.380, 27.800],
  ["M9", 473.580, 15.800],
  ["M9", 473.580, 19.800],
  ["M9", 473.580, 23.800],
  ["M9", 473.580, 27.800],
  ["M9", 484.380, 65.800],
  ["M9", 484.380, 69.800],
  ["M9", 484.380, 73.800],
  ["M9", 484.380, 77.800],
  ["M9", 473.580, 65.800],
  ["M9", 473.580, 69.800],
  ["M9", 473.580, 73.800],
  ["M9", 473.580, 77.800],
  ["M9", 484.380, 115.800],
  ["M9", 484.380, 119.800],
  ["M9", 484.380, 123.800],
  ["M9", 484.380, 127.800],
  ["M9", 473.580, 115.800],
  ["M9", 473.580, 119.800],
  ["M9", 473.580, 123.800],
  ["M9", 473.580, 127.800],
  ["M9", 484.380, 165.800],
  ["M9", 484.380, 169.800],
  ["M9", 484.380, 173.800],
  ["M9", 484.380, 177.800],
  ["M9", 473.580, 165.800],
  ["M9", 473.580, 169.800],
  ["M9", 473.580, 173.800],
  ["M9", 473.580, 177.800],
  ["M9", 484.380, 215.800],
  ["M9", 484.380, 219.800],
  ["M9", 484.380, 223.800],
  ["M9", 484.380, 227.800],
  ["M9", 473.580, 215.800],
  ["M9", 473.580, 219.800],
  ["M9", 473.580, 223.800],
  ["M9", 473.580, 227.800],
  ["M9", 484.380, 265.800],
  ["M9", 484.380, 269.800],
  ["M9", 484.380, 273.800],
  ["M9", 484.380, 277.800],
  ["M9", 473.580, 265.800],
  ["M9", 473.580, 269.800],
  ["M9", 473.580, 273.800],
  ["M9", 473.580, 277.800],
  ["M9", 538.380, 15.800],
  ["M9", 538.380, 19.800],
  ["M9", 538.380, 23.800],
  ["M9", 538.380, 27.800],
  ["M9", 527.580, 15.800],
  ["M9", 527.580, 19.800],
  ["M9", 527.580, 23.800],
  ["M9", 527.580, 27.800],
  ["M9", 538.380, 65.800],
  ["M9", 538.380, 69.800],
  ["M9", 538.380, 73.800],
  ["M9", 538.380, 77.800],
  ["M9", 527.580, 65.800],
  ["M9", 527.580, 69.800],
  ["M9", 527.580, 73.800],
  ["M9", 527.580, 77.800],
  ["M9", 538.380, 115.800],
  ["M9", 538.380, 119.800],
  ["M9", 538.380, 123.800],
  ["M9", 538.380, 127.800],
  ["M9", 527.580, 115.800],
  ["M9", 527.580, 119.800],
  ["M9", 527.580, 123.800],
  ["M9", 527.580, 127.800],
  ["M9", 538.380, 165.800],
  ["M9", 538.380, 169.800],
  ["M9", 538.380, 173.800],
  ["M9", 538.380, 177.800],
  ["M9", 527.580, 165.800],
  ["M9", 527.580, 169.800],
  ["M9", 527.580, 173.800],
  ["M9", 527.580, 177.800],
  ["M9", 538.380, 215.800],
  ["M9", 538.380, 219.800],
  ["M9", 538.380, 223.800],
  ["M9", 538.380, 227.800],
  ["M9", 527.580, 215.800],
  ["M9", 527.580, 219.800],
  ["M9", 527.580, 223.800],
  ["M9", 527.580, 227.800],
  ["M9", 538.380, 265.800],
  ["M9", 538.380, 269.800],
  ["M9", 538.380, 273.800],
  ["M9", 538.380, 277.800],
  ["M9", 527.580, 265.800],
  ["M9", 527.580, 269.800],
  ["M9", 527.580, 273.800],
  ["M9", 527.580, 277.800],
  ["M9", 581.580, 15.800],
  ["M9", 581.580, 19.800],
  ["M9", 581.580, 23.800],
  ["M9", 581.580, 27.800],
  ["M9", 581.580, 65.800],
  ["M9", 581.580, 69.800],
  ["M9", 581.580, 73.800],
  ["M9", 581.580, 77.800],
  ["M9", 581.580, 115.800],
  ["M9", 581.580, 119.800],
  ["M9", 581.580, 123.800],
  ["M9", 581.580, 127.800],
  ["M9", 581.580, 165.800],
  ["M9", 581.580, 169.800],
  ["M9", 581.580, 173.800],
  ["M9", 581.580, 177.800],
  ["M9", 581.580, 215.800],
  ["M9", 581.580, 219.800],
  ["M9", 581.580, 223.800],
  ["M9", 581.580, 227.800],
  ["M9", 581.580, 265.800],
  ["M9", 581.580, 269.800],
  ["M9", 581.580, 273.800],
  ["M9", 581.580, 277.800]
]
# 72 bumps, 408 points
sources.VSS = [
  ["M9", 57.780, 40.800],
  ["M9", 57.780, 44.800],
  ["M9", 57.780, 48.800],
  ["M9", 57.780, 52.800],
  ["M9", 57.780, 90.800],
  ["M9", 57.780, 94.800],
  ["M9", 57.780, 98.800],
  ["M9", 57.780, 102.800],
  ["M9", 57.780, 140.800],
  ["M9", 57.780, 144.800],
  ["M9", 57.780, 148.800],
  ["M9", 57.780, 152.800],
  ["M9", 57.780, 190.800],
  ["M9", 57.780, 194.800],
  ["M9", 57.780, 198.800],
  ["M9", 57.780, 202.800],
  ["M9", 57.780, 240.800],
  ["M9", 57.780, 244.800],
  ["M9", 57.780, 248.800],
  ["M9", 57.780, 252.800],
  ["M9", 57.780, 290.800],
  ["M9", 57.780, 294.800],
  ["M9", 57.780, 298.800],
  ["M9", 57.780, 302.800],
  ["M9", 111.780, 40.800],
  ["M9", 111.780, 44.800],
  ["M9", 111.780, 48.800],
  ["M9", 111.780, 52.800],
  ["M9", 100.980, 40.800],
  ["M9", 100.980, 44.800],
  ["M9", 100.980, 48.800],
  ["M9", 100.980, 52.800],
  ["M9", 111.780, 90.800],
  ["M9", 111.780, 94.800],
  ["M9", 111.780, 98.800],
  ["M9", 111.780, 102.800],
  ["M9", 100.980, 90.800],
  ["M9", 100.980, 94.800],
  ["M9", 100.980, 98.800],
  ["M9", 100.980, 102.800],
  ["M9", 111.780, 140.800],
  ["M9", 111.780, 144.800],
  ["M9", 111.780, 148.800],
  ["M9", 111.780, 152.800],
  ["M9", 100.980, 140.800],
  ["M9", 100.980, 144.800],
  ["M9", 100.980, 148.800],
  ["M9", 100.980, 152.800],
  ["M9", 111.780, 190.800],
  ["M9", 111.780, 194.800],
  ["M9", 111.780, 198.800],
  ["M9", 111.780, 202.800],
  ["M9", 100.980, 190.800],
  ["M9", 100.980, 194.800],
  ["M9", 100.980, 198.800],
  ["M9", 100.980, 202.800],
  ["M9", 111.780, 240.800],
  ["M9", 111.780, 244.800],
  ["M9", 111.780, 248.800],
  ["M9", 111.780, 252.800],
  ["M9", 100.980, 240.800],
  ["M9", 100.980, 244.800],
  ["M9", 100.980, 248.800],
  ["M9", 100.980, 252.800],
  ["M9", 111.780, 290.800],
  ["M9", 111.780, 294.800],
  ["M9", 111.780, 298.800],
  ["M9", 111.780, 302.800],
  ["M9", 100.980, 290.800],
  ["M9", 100.980, 294.800],
  ["M9", 100.980, 298.800],
  ["M9", 100.980, 302.800],
  ["M9", 154.980, 40.800],
  ["M9", 154.980, 44.800],
  ["M9", 154.980, 48.800],
  ["M9", 154.980, 52.800],
  ["M9", 154.980, 90.800],
  ["M9", 154.980, 94.800],
  ["M9", 154.980, 98.800],
  ["M9", 154.980, 102.800],
  ["M9", 154.980, 140.800],
  ["M9", 154.980, 144.800],
  ["M9", 154.980, 148.800],
  ["M9", 154.980, 152.800],
  ["M9", 154.980, 190.800],
  ["M9", 154.980, 194.800],
  ["M9", 154.980, 198.800],
  ["M9", 154.980, 202.800],
  ["M9", 154.980, 240.800],
  ["M9", 154.980, 244.800],
  ["M9", 154.980, 248.800],
  ["M9", 154.980, 252.800],
  ["M9", 154.980, 290.800],
  ["M9", 154.980, 294.800],
  ["M9", 154.980, 298.800],
  ["M9", 154.980, 302.800],
  ["M9", 208.980, 40.800],
  ["M9", 208.980, 44.800],
  ["M9", 208.980, 48.800],
  ["M9", 208.980, 52.800],
  ["M9", 208.980, 90.800],
  ["M9", 208.980, 94.800],
  ["M9", 208.980, 98.800],
  ["M9", 208.980, 102.800],
  ["M9", 208.980, 140.800],
  ["M9", 208.980, 144.800],
  ["M9", 208.980, 148.800],
  ["M9", 208.980, 152.800],
  ["M9", 208.980, 190.800],
  ["M9", 208.980, 194.800],
  ["M9", 208.980, 198.800],
  ["M9", 208.980, 202.800],
  ["M9", 208.980, 240.800],
  ["M9", 208.980, 244.800],
  ["M9", 208.980, 248.800],
  ["M9", 208.980, 252.800],
  ["M9", 208.980, 290.800],
  ["M9", 208.980, 294.800],
  ["M9", 208.980, 298.800],
  ["M9", 208.980, 302.800],
  ["M9", 262.980, 40.800],
  ["M9", 262.980, 44.800],
  ["M9", 262.980, 48.800],
  ["M9", 262.980, 52.800],
  ["M9", 252.180, 40.800],
  ["M9", 252.180, 44.800],
  ["M9", 252.180, 48.800],
  ["M9", 252.180, 52.800],
  ["M9", 262.980, 90.800],
  ["M9", 262.980, 94.800],
  ["M9", 262.980, 98.800],
  ["M9", 262.980, 102.800],
  ["M9", 252.180, 90.800],
  ["M9", 252.180, 94.800],
  ["M9", 252.180, 98.800],
  ["M9", 252.180, 102.800],
  ["M9", 262.980, 140.800],
  ["M9", 262.980, 144.800],
  ["M9", 262.980, 148.800],
  ["M9", 262.980, 152.800],
  ["M9", 252.180, 140.800],
  ["M9", 252.180, 144.800],
  ["M9", 252.180, 148.800],
  ["M9", 252.180, 152.800],
  ["M9", 262.980, 190.800],
  ["M9", 262.980, 194.800],
  ["M9", 262.980, 198.800],
  ["M9", 262.980, 202.800],
  ["M9", 252.180, 190.800],
  ["M9", 252.180, 194.800],
  ["M9", 252.180, 198.800],
  ["M9", 252.180, 202.800],
  ["M9", 262.980, 240.800],
  ["M9", 262.980, 244.800],
  ["M9", 262.980, 248.800],
  ["M9", 262.980, 252.800],
  ["M9", 252.180, 240.800],
  ["M9", 252.180, 244.800],
  ["M9", 252.180, 248.800],
  ["M9", 252.180, 252.800],
  ["M9", 262.980, 290.800],
  ["M9", 262.980, 294.800],
  ["M9", 262.980, 298.800],
  ["M9", 262.980, 302.800],
  ["M9", 252.180, 290.800],
  ["M9", 252.180, 294.800],
  ["M9", 252.180, 298.800],
  ["M9", 252.180, 302.800],
  ["M9", 306.180, 40.800],
  ["M9", 306.180, 44.800],
  ["M9", 306.180, 48.800],
  ["M9", 306.180, 52.800],
  ["M9", 306.180, 90.800],
  ["M9", 306.180, 94.800],
  ["M9", 306.180, 98.800],
  ["M9", 306.180, 102.800],
  ["M9", 306.180, 140.800],
  ["M9", 306.180, 144.800],
  ["M9", 306.180, 148.800],
  ["M9", 306.180, 152.800],
  ["M9", 306.180, 190.800],
  ["M9", 306.180, 194.800],
  ["M9", 306.180, 198.800],
  ["M9", 306.180, 202.800],
  ["M9", 306.180, 240.800],
  ["M9", 306.180, 244.800],
  ["M9", 306.180, 248.800],
  ["M9", 306.180, 252.800],
  ["M9", 306.180, 290.800],
  ["M9", 306.180, 294.800],
  ["M9", 306.180, 298.800],
  ["M9", 306.180, 302.800],
  ["M9", 360.180, 40.800],
  ["M9", 360.180, 44.800],
  ["M9", 360.180, 48.800],
  ["M9", 360.180, 52.800],
  ["M9", 349.380, 40.800],
  ["M9", 349.380, 44.800],
  ["M9", 349.380, 48.800],
  ["M9", 349.380, 52.800],
  ["M9", 360.180, 90.800],
  ["M9", 360.180, 94.800],
  ["M9", 360.180, 98.800],
  ["M9", 360.180, 102.800],
  ["M9", 349.380, 90.800],
  ["M9", 349.380, 94.800],
  ["M9", 349.380, 98.800],
  ["M9", 349.380, 102.800],
  ["M9", 360.180, 140.800],
  ["M9", 360.180, 144.800],
  ["M9", 360.180, 148.800],
  ["M9", 360.180, 152.800],
  ["M9", 349.380, 140.800],
  ["M9", 349.380, 144.800],
  ["M9", 349.380, 148.800],
  ["M9", 349.380, 152.800],
  ["M9", 360.180, 190.800],
  ["M9", 360.180, 194.800],
  ["M9", 360.180, 198.800],
  ["M9", 360.180, 202.800],
  ["M9", 349.380, 190.800],
  ["M9", 349.380, 194.800],
  ["M9", 349.380, 198.800],
  ["M9", 349.380, 202.800],
  ["M9", 360.180, 240.800],
  ["M9", 360.180, 244.800],
  ["M9", 360.180, 248.800],
  ["M9", 360.180, 252.800],
  ["M9", 349.380, 240.800],
  ["M9", 349.380, 244.800],
  ["M9", 349.380, 248.800],
  ["M9", 349.380, 252.800],
  ["M9", 360.180, 290.800],
  ["M9", 360.180, 294.800],
  ["M9", 360.180, 298.800],
  ["M9", 360.180, 302.800],
  ["M9", 349.380, 290.800],
  ["M9", 349.380, 294.800],
  ["M9", 349.380, 298.800],
  ["M9", 349.380, 302.800],
  ["M9", 414.180, 40.800],
  ["M9", 414.180, 44.800],
  ["M9", 414.180, 48.800],
  ["M9", 414.180, 52.800],
  ["M9", 403.380, 40.800],
  ["M9", 403.380, 44.800],
  ["M9", 403.380, 48.800],
  ["M9", 403.380, 52.800],
  ["M9", 414.180, 90.800],
  ["M9", 414.180, 94.800],
  ["M9", 414.180, 98.800],
  ["M9", 414.180, 102.800],
  ["M9", 403.380, 90.800],
  ["M9", 403.380, 94.800],
  ["M9", 403.380, 98.800],
  ["M9", 403.380, 102.800],
  ["M9", 414.180, 140.800],
  ["M9", 414.180, 144.800],
  ["M9", 414.180, 148.800],
  ["M9", 414.180, 152.800],
  ["M9", 403.380, 140.800],
  ["M9", 403.380, 144.800],
  ["M9", 403.380, 148.800],
  ["M9", 403.380, 152.800],
  ["M9", 414.180, 190.800],
  ["M9", 414.180, 194.800],
  ["M9", 414.180, 198.800],
  ["M9", 414.180, 202.800],
  ["M9", 403.380, 190.800],
  ["M9", 403.380, 194.800],
  ["M9", 403.380, 198.800],
  ["M9", 403.380, 202.800],
  ["M9", 414.180, 240.800],
  ["M9", 414.180, 244.800],
  ["M9", 414.180, 248.800],
  ["M9", 414.180, 252.800],
  ["M9", 403.380, 240.800],
  ["M9", 403.380, 244.800],
  ["M9", 403.380, 248.800],
  ["M9", 403.380, 252.800],
  ["M9", 414.180, 290.800],
  ["M9", 414.180, 294.800],
  ["M9", 414.180, 298.800],
  ["M9", 414.180, 302.800],
  ["M9", 403.380, 290.800],
  ["M9", 403.380, 294.800],
  ["M9", 403.380, 298.800],
  ["M9", 403.380, 302.800],
  ["M9", 457.380, 40.800],
  ["M9", 457.380, 44.800],
  ["M9", 457.380, 48.800],
  ["M9", 457.380, 52.800],
  ["M9", 457.380, 90.800],
  ["M9", 457.380, 94.800],
  ["M9", 457.380, 98.800],
  ["M9", 457.380, 102.800],
  ["M9", 457.380, 140.800],
  ["M9", 457.380, 144.800],
  ["M9", 457.380, 148.800],
  ["M9", 457.380, 152.800],
  ["M9", 457.380, 190.800],
  ["M9", 457.380, 194.800],
  ["M9", 457.380, 198.800],
  ["M9", 457.380, 202.800],
  ["M9", 457.380, 240.800],
  ["M9", 457.380, 244.800],
  ["M9", 457.380, 248.800],
  ["M9", 457.380, 252.800],
  ["M9", 457.380, 290.800],
  ["M9", 457.380, 294.800],
  ["M9", 457.380, 298.800],
  ["M9", 457.380, 302.800],
  ["M9", 511.380, 40.800],
  ["M9", 511.380, 44.800],
  ["M9", 511.380, 48.800],
  ["M9", 511.380, 52.800],
  ["M9", 500.580, 40.800],
  ["M9", 500.580, 44.800],
  ["M9", 500.580, 48.800],
  ["M9", 500.580, 52.800],
  ["M9", 511.380, 90.800],
  ["M9", 511.380, 94.800],
  ["M9", 511.380, 98.800],
  ["M9", 511.380, 102.800],
  ["M9", 500.580, 90.800],
  ["M9", 500.580, 94.800],
  ["M9", 500.580, 98.800],
  ["M9", 500.580, 102.800],
  ["M9", 511.380, 140.800],
  ["M9", 511.380, 144.800],
  ["M9", 511.380, 148.800],
  ["M9", 511.380, 152.800],
  ["M9", 500.580, 140.800],
  ["M9", 500.580, 144.800],
  ["M9", 500.580, 148.800],
  ["M9", 500.580, 152.800],
  ["M9", 511.380, 190.800],
  ["M9", 511.380, 194.800],
  ["M9", 511.380, 198.800],
  ["M9", 511.380, 202.800],
  ["M9", 500.580, 190.800],
  ["M9", 500.580, 194.800],
  ["M9", 500.580, 198.800],
  ["M9", 500.580, 202.800],
  ["M9", 511.380, 240.800],
  ["M9", 511.380, 244.800],
  ["M9", 511.380, 248.800],
  ["M9", 511.380, 252.800],
  ["M9", 500.580, 240.800],
  ["M9", 500.580, 244.800],
  ["M9", 500.580, 248.800],
  ["M9", 500.580, 252.800],
  ["M9", 511.380, 290.800],
  ["M9", 511.380, 294.800],
  ["M9", 511.380, 298.800],
  ["M9", 511.380, 302.800],
  ["M9", 500.580, 290.800],
  ["M9", 500.580, 294.800],
  ["M9", 500.580, 298.800],
  ["M9", 500.580, 302.800],
  ["M9", 554.580, 40.800],
  ["M9", 554.580, 44.800],
  ["M9", 554.580, 48.800],
  ["M9", 554.580, 52.800],
  ["M9", 554.580, 90.800],
  ["M9", 554.580, 94.800],
  ["M9", 554.580, 98.800],
  ["M9", 554.580, 102.800],
  ["M9", 554.580, 140.800],
  ["M9", 554.580, 144.800],
  ["M9", 554.580, 148.800],
  ["M9", 554.580, 152.800],
  ["M9", 554.580, 190.800],
  ["M9", 554.580, 194.800],
  ["M9", 554.580, 198.800],
  ["M9", 554.580, 202.800],
  ["M9", 554.580, 240.800],
  ["M9", 554.580, 244.800],
  ["M9", 554.580, 248.800],
  ["M9", 554.580, 252.800],
  ["M9", 554.580, 290.800],
  ["M9", 554.580, 294.800],
  ["M9", 554.580, 298.800],
  ["M9", 554.580, 302.800],
  ["M9", 608.580, 40.800],
  ["M9", 608.580, 44.800],
  ["M9", 608.580, 48.800],
  ["M9", 608.580, 52.800],
  ["M9", 608.580, 90.800],
  ["M9", 608.580, 94.800],
  ["M9", 608.580, 98.800],
  ["M9", 608.580, 102.800],
  ["M9", 608.580, 140.800],
  ["M9", 608.580, 144.800],
  ["M9", 608.580, 148.800],
  ["M9", 608.580, 152.800],
  ["M9", 608.580, 190.800],
  ["M9", 608.580, 194.800],
  ["M9", 608.580, 198.800],
  ["M9", 608.580, 202.800],
  ["M9", 608.580, 240.800],
  ["M9", 608.580, 244.800],
  ["M9", 608.580, 248.800],
  ["M9", 608.580, 252.800],
  ["M9", 608.580, 290.800],
  ["M9", 608.580, 294.800],
  ["M9", 608.580, 298.800],
  ["M9", 608.580, 302.800]
]
