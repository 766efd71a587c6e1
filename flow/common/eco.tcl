set input_stage 8_route
source flow/common/open_stage.tcl
set_extraction_rules_file $::env(RCX_RULES)

remove_fillers
extract_parasitics -for_timing
read_constraints {extract_parasitics -for_timing}
set stage 9_eco_before
source flow/common/report_timing.tcl

# the level's own edits on the routed design, if it has any, then repair on the
# extracted wires; each round routes and extracts again and is undone if it loses
if {[file exists $::env(FLOW_LEVEL_DIR)/eco.tcl]} { source $::env(FLOW_LEVEL_DIR)/eco.tcl }
repair_routed_timing -setup_margin $::env(ROUTED_SETUP_MARGIN) -hold_margin $::env(ROUTED_HOLD_MARGIN) \
  -repair_args {-skip_pin_swap} -hold_args [list -skip_pin_swap]

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
detailed_route -check_only -output_drc $build/reports/9_eco_drc.rpt
set stage 9_eco
source flow/common/report_spares.tcl

# saved before the extraction, which drops the router's patches
write_db $build/9_eco.odb

extract_parasitics -for_timing
read_constraints {extract_parasitics -for_timing}
set stage 9_eco
source flow/common/report_timing.tcl
