set input_stage 7_groute
source flow/common/open_stage.tcl
extraction_rules

# the level's own routing rules on chosen nets, if it has any, and the global
# routes again under them
if {[file exists $::env(FLOW_LEVEL_DIR)/bus_rules.tcl]} {
  source $::env(FLOW_LEVEL_DIR)/bus_rules.tcl
  foreach {layer share} $::env(ROUTING_LAYER_ADJUSTMENTS) { set_global_routing_layer_adjustment $layer $share }
  global_route -congestion_report_file $build/reports/8_route_congestion.rpt -verbose
}

detailed_route -output_drc $build/reports/8_route_drc.rpt -verbose 1
check_antennas -report_file $build/reports/8_route_antennas.txt

# every gap in the rows filled; the router checks the filled rows again
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_routes $build/reports/8_route_drc.rpt
set stage 8_route
source flow/common/report_spares.tcl

write_db $build/8_route.odb
