# the level's final netlist and SPEF timed in sta in one mode, at the slow and
# the fast corner, as the sign-off times them; the router's own timer read a
# data path of the top 6.8 ps slower than sta on the same parasitics
# environment: MODE, SDC, DESIGN_TOP, BUILD_DIR, LIB_FILES, FAST_LIB_FILES,
# MACRO_LIB_FILES, and PARTITION_LIB with PARTITION_FAST_LIB at a level with
# partitions

set build $::env(BUILD_DIR)
set mode $::env(MODE)
set report $build/reports/10_final.sta_$mode.txt
file delete $report

# the slow corner takes the macros' views as listed, the fast one a partition's
# fast view in place of its slow one
set slow_macros $::env(MACRO_LIB_FILES)
set fast_macros $slow_macros
if {[info exists ::env(PARTITION_LIB)] && $::env(PARTITION_LIB) ne ""} {
  set fast_macros [lmap lib $slow_macros { expr {$lib eq $::env(PARTITION_LIB) ? $::env(PARTITION_FAST_LIB) : $lib} }]
}
set slow [concat $::env(LIB_FILES) $slow_macros]
set fast [concat $::env(FAST_LIB_FILES) $fast_macros]
foreach lib [lsort -unique [concat $slow $fast]] { read_liberty $lib }

read_verilog $build/10_final.v
link_design $::env(DESIGN_TOP)
read_spef -name routed $build/10_final.spef
define_scene slow -mode default -liberty $slow -spef routed
define_scene fast -mode default -liberty $fast -spef routed

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set out [open $report.new w]
foreach corner {slow fast} {
  puts $out [format "%s %s setup wns %.1f ps tns %.1f ps hold wns %.1f ps tns %.1f ps" $mode $corner \
    [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
    [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
  report_checks -path_delay max -scenes $corner -group_path_count 5 -digits 1 > $build/reports/10_final.sta_${mode}_$corner.setup.txt
  report_checks -path_delay min -scenes $corner -group_path_count 5 -digits 1 > $build/reports/10_final.sta_${mode}_$corner.hold.txt
}
close $out
file rename -force $report.new $report
puts [exec cat $report]
