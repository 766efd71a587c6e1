# times in ps, loads in fF
source /opt/signoff/sdc.tcl

# shift clock
create_clock -name clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the SRAM models have a typical view only, so they take twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram*}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram*}]

# shift mode holds the scan enable high
set_case_analysis 1 [get_ports scan_en]

# boundary drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# port budgets, from the mean clock arrival at the registers
set outside [at_mean_arrival clk]

# scan chains
set_input_delay {*}$outside -max 2000 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# functional inputs, held by the tester
set_input_delay {*}$outside -max 2000 [get_ports {sym_valid sym_data[*] sym_tag[*] cw_valid cw_addr[*] cw_data[*] tim_strobe tim_subframe}]
set_input_delay {*}$outside -min 0 [get_ports {sym_valid sym_data[*] sym_tag[*] cw_valid cw_addr[*] cw_data[*] tim_strobe tim_subframe}]

# functional outputs, not observed while shifting
set_output_delay {*}$outside -max 2000 [get_ports {sym_ready smp_valid smp_i[*] smp_q[*] smp_first smp_mark sts_*}]
set_output_delay {*}$outside -min 0 [get_ports {sym_ready smp_valid smp_i[*] smp_q[*] smp_first smp_mark sts_*}]

# raw reset
# rst_n only clears the partition's reset synchronizer asynchronously, and its release is
# resynchronized there, so it gets a wire bound instead of a budget and no hold check
set_max_delay 5000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
