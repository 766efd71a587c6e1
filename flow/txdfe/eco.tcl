# the taps again on the extracted wires, which put the far column 70 ps earlier
# than the global routes did; every net is then routed afresh, which takes the
# top about 10 s
set stage 9_eco_taps_before
source $::env(FLOW_LEVEL_DIR)/report_levels.tcl
source $::env(FLOW_LEVEL_DIR)/balance.tcl
set changes [balance_taps [partition_latency $::env(PARTITION_LIB)] {} $build/reports/9_eco_balance.txt]
puts "delay buffers added or removed: $changes"

if {$changes} {
  detailed_placement
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  foreach {layer share} $::env(ROUTING_LAYER_ADJUSTMENTS) { set_global_routing_layer_adjustment $layer $share }
  global_route -congestion_report_file $build/reports/9_eco_congestion.rpt
  detailed_route -output_drc $build/reports/9_eco_taps_drc.rpt
  extract_parasitics -for_timing
  read_constraints {extract_parasitics -for_timing}
}
set stage 9_eco_taps
source flow/common/report_timing.tcl
source $::env(FLOW_LEVEL_DIR)/report_levels.tcl
