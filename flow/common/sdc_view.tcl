set build $::env(BUILD_DIR)
source flow/common/corners.tcl
read_db $build/$::env(VIEW_STAGE).odb
source $::env(SET_RC_TCL)

# parasitics before the constraints, so that the port budgets count from the
# routed tree's mean arrival, as in the final stage
foreach corner $flow_corners { read_spef -corner $corner $::env(VIEW_SPEF) }
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# written out with every reference pin and derate resolved, so that it reads
# without the sign-off's procs
write_sdc -no_timestamp $::env(VIEW_SDC_FILE)
