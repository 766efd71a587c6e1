# times in ps, loads in fF
source /opt/signoff/sdc.tcl

# main clock, from the southwest corner
create_clock -name clk -period 678 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# AHB-Lite clock, north edge
create_clock -name hclk -period 2000 [get_ports hclk]
set_clock_uncertainty -setup 20 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# functional mode holds the scan enable low
set_case_analysis 0 [get_ports scan_en]

# boundary drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# port budgets, from the mean clock arrival at the registers
set main [at_mean_arrival clk]
set bus [at_mean_arrival hclk]

# symbol input, west edge
set symbol_inputs [get_ports {sym_valid sym_data[*] sym_tag[*] sym_sync}]
set_input_delay {*}$main -max 270 $symbol_inputs
set_input_delay {*}$main -min 0 $symbol_inputs
set_output_delay {*}$main -max 270 [get_ports {sym_ready sym_free[*]}]
set_output_delay {*}$main -min 0 [get_ports {sym_ready sym_free[*]}]

# sample output, east edge
set sample_outputs [get_ports {smp_valid smp_i[*] smp_q[*] smp_mark}]
set_output_delay {*}$main -max 300 $sample_outputs
set_output_delay {*}$main -min 0 $sample_outputs

# AHB-Lite, north edge
set bus_inputs [get_ports {ahb_hsel ahb_hwrite ahb_hready ahb_haddr[*] ahb_htrans[*] ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*]}]
set bus_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay {*}$bus -max 1000 $bus_inputs
set_input_delay {*}$bus -min 0 $bus_inputs
set_output_delay {*}$bus -max 1000 $bus_outputs
set_output_delay {*}$bus -min 0 $bus_outputs

# scan ports, south edge
# they are idle in this mode; 200 ps each way leaves a north-row partition's scan
# pins their 175 um of wire from the south edge beside the partition's own
# 228 ps, and still keeps the top's chain ends near their pins
set main_scan_in {}
set main_scan_out {}
for {set chain 0} {$chain < 27} {incr chain} {
  lappend main_scan_in "scan_in\[$chain\]"
  lappend main_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$main -max 200 [get_ports $main_scan_in]
set_input_delay {*}$main -min 0 [get_ports $main_scan_in]
set_output_delay {*}$main -max 200 [get_ports $main_scan_out]
set_output_delay {*}$main -min 0 [get_ports $main_scan_out]

# chain 27 holds the hclk registers alone, so its ports count from hclk; the
# ports above leave it out, because the sign-off's timer can't replace a delay
# that has a reference pin
set_input_delay {*}$bus -max 200 [get_ports {scan_in[27]}]
set_input_delay {*}$bus -min 0 [get_ports {scan_in[27]}]
set_output_delay {*}$bus -max 200 [get_ports {scan_out[27]}]
set_output_delay {*}$bus -min 0 [get_ports {scan_out[27]}]

# raw resets
# rst_n and hresetn only set the region and partition reset synchronizers
# asynchronously, and each release is resynchronized there, so both get a wire
# bound of one period of their clock instead of a budget, and no hold check
set_max_delay 678 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# the partitions' share of that bound is 150 ps from their own rst_n pin, so the
# top's wire to the pin gets the rest; across both levels the 678 ps above holds
set_max_delay 528 -ignore_clock_latency -from [get_ports rst_n] -to [get_pins {u_subband*/rst_n}]
set_max_delay 2000 -ignore_clock_latency -from [get_ports hresetn]
set_false_path -hold -from [get_ports hresetn]

# register handshake between hclk and clk
# the request, its address and data, and the acknowledge and read data cross
# through two-flop synchronizers and are held for at least two cycles of the
# receiving clock, so they are bounded by one clk period and need no hold check
set_max_delay 678 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay 678 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
