set input_stage 8_route
source flow/common/open_stage.tcl
extraction_rules

remove_fillers
extract_for_timing
set stage 9_eco_before
source flow/common/report_timing.tcl

# the level's own edits on the routed design, if it has any, then repair on the
# extracted wires
if {[file exists $::env(FLOW_LEVEL_DIR)/eco.tcl]} { source $::env(FLOW_LEVEL_DIR)/eco.tcl }
repair_routed

# the level's own pass on the sign-off extraction, if it has one
if {[file exists $::env(FLOW_LEVEL_DIR)/eco_signoff.tcl]} { source $::env(FLOW_LEVEL_DIR)/eco_signoff.tcl }

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_routes $build/reports/9_eco_drc.rpt
set stage 9_eco
source flow/common/report_spares.tcl

# saved before the extraction, which drops the router's patches
write_db $build/9_eco.odb

extract_for_timing
set stage 9_eco
source flow/common/report_timing.tcl
