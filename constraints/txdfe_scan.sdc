# times in ps, loads in fF
source /opt/signoff/sdc.tcl

# shift clocks, both driven by the tester at 200 MHz
create_clock -name clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
create_clock -name hclk -period 5000 [get_ports hclk]
set_clock_uncertainty -setup 20 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# shift mode holds the scan enable high
set_case_analysis 1 [get_ports scan_en]

# boundary drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# port budgets, from the mean clock arrival at the registers
set main [at_mean_arrival clk]
set bus [at_mean_arrival hclk]

# scan chains, south edge
set main_scan_in {}
set main_scan_out {}
for {set chain 0} {$chain < 27} {incr chain} {
  lappend main_scan_in "scan_in\[$chain\]"
  lappend main_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$main -max 2000 [get_ports $main_scan_in]
set_input_delay {*}$main -min 0 [get_ports $main_scan_in]
set_output_delay {*}$main -max 2000 [get_ports $main_scan_out]
set_output_delay {*}$main -min 0 [get_ports $main_scan_out]

# chain 27 holds the hclk registers alone, so its ports count from hclk; the
# ports above leave it out, because the sign-off's timer can't replace a delay
# that has a reference pin
set_input_delay {*}$bus -max 2000 [get_ports {scan_in[27]}]
set_input_delay {*}$bus -min 0 [get_ports {scan_in[27]}]
set_output_delay {*}$bus -max 2000 [get_ports {scan_out[27]}]
set_output_delay {*}$bus -min 0 [get_ports {scan_out[27]}]

# functional inputs, held by the tester
set main_inputs [get_ports {sym_valid sym_data[*] sym_tag[*] sym_sync}]
set_input_delay {*}$main -max 2000 $main_inputs
set_input_delay {*}$main -min 0 $main_inputs
set bus_inputs [get_ports {ahb_hsel ahb_hwrite ahb_hready ahb_haddr[*] ahb_htrans[*] ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*]}]
set_input_delay {*}$bus -max 2000 $bus_inputs
set_input_delay {*}$bus -min 0 $bus_inputs

# functional outputs, not observed while shifting
set main_outputs [get_ports {sym_ready sym_free[*] smp_valid smp_i[*] smp_q[*] smp_mark}]
set_output_delay {*}$main -max 2000 $main_outputs
set_output_delay {*}$main -min 0 $main_outputs
set bus_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_output_delay {*}$bus -max 2000 $bus_outputs
set_output_delay {*}$bus -min 0 $bus_outputs

# raw resets
# rst_n and hresetn only set the reset synchronizers asynchronously, and each
# release is resynchronized there, so both get a wire bound of one shift period
# instead of a budget, and no hold check
set_max_delay 5000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 5000 -ignore_clock_latency -from [get_ports hresetn]
set_false_path -hold -from [get_ports hresetn]

# register handshake between hclk and clk
# the two trees are built apart and the handshake is asynchronous in every
# mode, so its crossing paths keep a bound of one shift period and no hold
# check; the chains never pass from one clock to the other
set_max_delay 5000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay 5000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
