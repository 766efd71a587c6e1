# the touched paths' slack on one final layout, in sta as the sign-off times
# them: the changed registers and the revision's read registers at their data
# pins, and the worst path through each net that the ECO routed again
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

proc slack {paths} {
  if {![llength $paths]} { return - }
  format %.1f [get_property [lindex $paths 0] slack]
}

set out [open $::env(TOUCHED_REPORT) w]
foreach pattern $::env(TOUCHED_ENDPOINTS) {
  foreach pin [get_pins -quiet $pattern] {
    set setup [slack [find_timing_paths -to $pin -path_delay max -scenes slow]]
    set hold [slack [find_timing_paths -to $pin -path_delay min -scenes fast]]
    puts $out "endpoint [string map {\\ {}} [get_full_name $pin]] $setup $hold"
  }
}
set file [open $::env(TOUCHED_NETS)]
foreach name [split [string trim [read $file]] \n] {
  set net [get_nets -quiet [string map {\\ {}} $name]]
  if {![llength $net]} continue
  set setup [slack [find_timing_paths -through $net -path_delay max -scenes slow]]
  set hold [slack [find_timing_paths -through $net -path_delay min -scenes fast]]
  puts $out "net $name $setup $hold"
}
close $file
close $out
