set input_stage 9_eco
source flow/common/open_stage.tcl

# the final design, saved before the extraction, which drops the router's patches
write_db $build/10_final.odb
write_def $build/10_final.def
write_verilog $build/10_final.v

# parasitics of the routed wires, read for each corner; the constraints are read
# again on them, so that budgets count from the mean arrival of the routed tree
extract_routed 10_final
read_constraints {foreach corner $flow_corners { read_spef -corner $corner $build/10_final.spef }}

set stage 10_final
source flow/common/report_timing.tcl
source flow/common/report_clock.tcl
source flow/common/report_branches.tcl
source flow/common/report_gates.tcl
foreach script {report_segments.tcl report_levels.tcl} {
  if {[file exists $::env(FLOW_LEVEL_DIR)/$script]} { source $::env(FLOW_LEVEL_DIR)/$script }
}

# the router's rule check, open wiring and what global routing left over its
# adjusted capacity
set block [ord::get_db_block]
drt::check_drc -output_file $build/reports/10_final_drc.rpt
set counts {DRC 0 "Global route" 0}
foreach category [$block getMarkerCategories] {
  if {[dict exists $counts [$category getName]]} { dict set counts [$category getName] [$category getMarkerCount] }
}
set out [open $build/reports/10_final.layout.txt w]
puts $out "router_violations [dict get $counts DRC]"
puts $out "global_route_overflow_edges [dict get $counts {Global route}]"
puts $out "wiring_faults [wiring_faults]"
close $out
puts [exec cat $build/reports/10_final.layout.txt]

source flow/common/report_spares.tcl
source flow/common/report_gate.tcl
