# the taps again on wires extracted as the sign-off extracts them, in which the
# trunk's 0.16 um wires are slower than on the global routes and in the router's
# own extraction; each pass routes every net afresh, which takes the top about
# 10 s, and a second pass follows if the first one changed anything
source $::env(FLOW_LEVEL_DIR)/balance.tcl
foreach pass {1 2} {
  extract_routed 9_eco_taps
  read_constraints {foreach corner $flow_corners { read_spef -corner $corner $build/9_eco_taps.spef }}
  set stage 9_eco_taps_before$pass
  source $::env(FLOW_LEVEL_DIR)/report_levels.tcl
  set changes [balance_taps [partition_latency $::env(PARTITION_LIB)] {} $build/reports/9_eco_balance$pass.txt]
  puts "pass $pass: trunk stages added or removed: $changes"
  if {!$changes} break

  detailed_placement
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  foreach {layer share} $::env(ROUTING_LAYER_ADJUSTMENTS) { set_global_routing_layer_adjustment $layer $share }
  global_route -congestion_report_file $build/reports/9_eco_congestion.rpt
  detailed_route -output_drc $build/reports/9_eco_taps_drc.rpt
}
extract_routed 9_eco_taps
read_constraints {foreach corner $flow_corners { read_spef -corner $corner $build/9_eco_taps.spef }}
set stage 9_eco_taps
source flow/common/report_timing.tcl
source $::env(FLOW_LEVEL_DIR)/report_levels.tcl
