source flow/common/load.tcl
read_db $build/2_floorplan.odb

source $::env(PDN_TCL)
pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# supply sources for the drop analysis, where the level is fed at bumps
if {[file exists $::env(FLOW_LEVEL_DIR)/bumps.tcl]} { source $::env(FLOW_LEVEL_DIR)/bumps.tcl }

write_db $build/3_grid.odb
