set input_stage 6_cts
source flow/common/open_stage.tcl

foreach {layer share} $::env(ROUTING_LAYER_ADJUSTMENTS) { set_global_routing_layer_adjustment $layer $share }
global_route -congestion_report_file $build/reports/7_groute_congestion.rpt -verbose

estimate_parasitics -global_routing
read_constraints {estimate_parasitics -global_routing}
set stage 7_groute_first
source flow/common/report_timing.tcl
foreach script {report_band.tcl report_levels.tcl} {
  if {[file exists $::env(FLOW_LEVEL_DIR)/$script]} { source $::env(FLOW_LEVEL_DIR)/$script }
}

# repair on the global routes, then the moved and new cells routed again
global_route -start_incremental
if {$::env(GROUTE_REPAIR_EVERY_END)} { repair_every_end }
repair_design
repair_timing -setup -skip_pin_swap -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -skip_pin_swap -hold_margin $::env(HOLD_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/7_groute_congestion_final.rpt

# the kit's LEF has no antenna rules, so this finds and mends nothing unless
# those are added
repair_antennas
check_antennas -report_file $build/reports/7_groute_antennas.txt

estimate_parasitics -global_routing
read_constraints {estimate_parasitics -global_routing}
set stage 7_groute
source flow/common/report_timing.tcl
source flow/common/report_clock.tcl
if {[file exists $::env(FLOW_LEVEL_DIR)/report_levels.tcl]} { source $::env(FLOW_LEVEL_DIR)/report_levels.tcl }
source flow/common/report_spares.tcl

write_db $build/7_groute.odb
