source flow/common/load.tcl
read_db $build/2_floorplan.odb

source $::env(PDN_TCL)
pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/3_grid.odb
