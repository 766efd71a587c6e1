# times in ps, loads in fF
source /opt/signoff/sdc.tcl

# main clock
create_clock -name clk -period 678 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the SRAM models have a typical view only, so they take twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram*}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram*}]

# functional mode holds the scan enable low
set_case_analysis 0 [get_ports scan_en]

# boundary drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# port budgets, from the mean clock arrival at the registers
set outside [at_mean_arrival clk]

# symbol bus
set_input_delay {*}$outside -max 450 [get_ports {sym_valid sym_data[*] sym_tag[*]}]
set_input_delay {*}$outside -min 0 [get_ports {sym_valid sym_data[*] sym_tag[*]}]
set_output_delay {*}$outside -max 450 [get_ports sym_ready]
set_output_delay {*}$outside -min 0 [get_ports sym_ready]

# coefficient write bus
set_input_delay {*}$outside -max 450 [get_ports {cw_valid cw_addr[*] cw_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {cw_valid cw_addr[*] cw_data[*]}]

# common timing
set_input_delay {*}$outside -max 450 [get_ports {tim_strobe tim_subframe}]
set_input_delay {*}$outside -min 0 [get_ports {tim_strobe tim_subframe}]

# samples
set_output_delay {*}$outside -max 450 [get_ports {smp_valid smp_i[*] smp_q[*] smp_first smp_mark}]
set_output_delay {*}$outside -min 0 [get_ports {smp_valid smp_i[*] smp_q[*] smp_first smp_mark}]

# status
set_output_delay {*}$outside -max 450 [get_ports sts_*]
set_output_delay {*}$outside -min 0 [get_ports sts_*]

# scan chains, idle in this mode: the chains end wherever stitching leaves them,
# so their ports get a register-to-register bound rather than a bus budget
set_input_delay {*}$outside -max 200 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 200 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# raw reset
# rst_n only clears the partition's reset synchronizer asynchronously, and its release is
# resynchronized there, so it gets a wire bound instead of a budget and no hold check; the
# bound of one period from the block's pin is shared, 150 ps here and 528 ps in the top
set_max_delay 150 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
