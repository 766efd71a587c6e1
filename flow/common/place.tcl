source flow/common/load.tcl
read_db $build/4_scan.odb
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

# scan enable left free, so that shift paths are buffered and repaired too
foreach port $::env(FLOW_FREE_PORTS) { unset_case_analysis [get_ports $port] }

if {[file exists $::env(FLOW_LEVEL_DIR)/regions.tcl]} { source $::env(FLOW_LEVEL_DIR)/regions.tcl }
global_placement -timing_driven -density $::env(PLACE_DENSITY)

source flow/common/scan_stitch.tcl

estimate_parasitics -placement
buffer_ports
repair_design
repair_timing -setup -skip_pin_swap
repair_tie_fanout -separation 2 [lindex [get_lib_pins TIEHIx1_ASAP7_75t_R/H] 0]
repair_tie_fanout -separation 2 [lindex [get_lib_pins TIELOx1_ASAP7_75t_R/L] 0]
if {[file exists $::env(FLOW_LEVEL_DIR)/regions_join.tcl]} { source $::env(FLOW_LEVEL_DIR)/regions_join.tcl }
detailed_placement

# legalization takes back a few ps of the repair, so a second round works on the
# legal placement
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
if {[file exists $::env(FLOW_LEVEL_DIR)/regions_join.tcl]} { source $::env(FLOW_LEVEL_DIR)/regions_join.tcl }
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
set stage 5_place
source flow/common/report_timing.tcl
foreach script {report_segments.tcl report_regions.tcl} {
  if {[file exists $::env(FLOW_LEVEL_DIR)/$script]} { source $::env(FLOW_LEVEL_DIR)/$script }
}

write_db $build/5_place.odb
write_def $build/5_place.def
write_verilog $build/5_place.v

source flow/common/report_gate.tcl
