set build $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

# libraries, slow corner
read_lef -tech $::env(TECH_LEF)
foreach lef $::env(SC_LEF) { read_lef -library $lef }
foreach lib $::env(LIB_FILES) { read_liberty $lib }
foreach lib $::env(MACRO_LIB_FILES) { read_liberty $lib }
set_dont_use $::env(DONT_USE_CELLS)

# registers stay as written, so that the RTL check can pair them
set_register_policy keep
set_keep_registers

# hardened blocks stay instances of their own views
set boxes {}
foreach module [expr {[info exists ::env(SYNTH_BLACKBOXES)] ? $::env(SYNTH_BLACKBOXES) : ""}] {
  lappend boxes -blackbox $module
}
read_rtl -top $::env(DESIGN_TOP) {*}$boxes {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# kept instances: their cells, wires and logic stay as written, so that the
# revision field's tie pairs reach the layout whole
foreach instance [expr {[info exists ::env(DONT_TOUCH_INSTANCES)] ? $::env(DONT_TOUCH_INSTANCES) : ""}] {
  set_dont_touch [get_cells $instance]
}

# leakier flavours cost more, which holds SLVT near 5% of the cells and leaves
# room for the layout's repairs under the 25% ceiling
set_layout_estimate -figures {leak_price 0.3}

# the inner stages guide the equivalence check and leave the netlist as it is
synthesize -effort $::env(SYNTH_EFFORT) -stages $build/1_synth_stages

report_results
write_netlist -flat $build/1_synth.v

set report $build/reports
file mkdir $report
report_cell_usage > $report/1_synth_cells.txt
report_estimate -path_count 20 > $report/1_synth_estimate.txt
report_checks -path_count 20 -group_path_count 20 > $report/1_synth_checks.txt
