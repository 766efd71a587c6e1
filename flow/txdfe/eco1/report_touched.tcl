# the touched paths' slack on one final layout, in sta as the sign-off times
# them: sum6's output registers, the new and changed registers and those whose
# data the ECO reaches through a tapped net
set build $::env(BUILD_DIR)
set slow [concat $::env(LIB_FILES) $::env(MACRO_LIB_FILES)]
set fast [concat $::env(FAST_LIB_FILES) [lmap lib $::env(MACRO_LIB_FILES) {
  expr {$lib eq $::env(PARTITION_LIB) ? $::env(PARTITION_FAST_LIB) : $lib} }]]
foreach lib [lsort -unique [concat $slow $fast]] { read_liberty $lib }
read_verilog $build/10_final.v
link_design $::env(DESIGN_TOP)
read_spef -name routed $build/10_final.spef
define_scene slow -mode default -liberty $slow -spef routed
define_scene fast -mode default -liberty $fast -spef routed
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set out [open $::env(TOUCHED_REPORT) w]
foreach pattern $::env(TOUCHED_ENDPOINTS) {
  foreach pin [get_pins -quiet $pattern] {
    set setup [get_property [lindex [find_timing_paths -to $pin -path_delay max -scenes slow] 0] slack]
    set hold [get_property [lindex [find_timing_paths -to $pin -path_delay min -scenes fast] 0] slack]
    puts $out [format "%s %.1f %.1f" [string map {\\ {}} [get_full_name $pin]] $setup $hold]
  }
}
close $out
