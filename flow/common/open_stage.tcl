# a stage from the clock tree on: both corners, the constraints, propagated clocks
# once the tree is built, and the level's routing layers
source flow/common/corners.tcl
read_db $build/$input_stage.odb
if {![info exists tree_built]} { set tree_built 1 }
set ::clock_tree_built $tree_built
source $::env(SET_RC_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_CLOCK_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

# the constraints are read again whenever the wires change much, since the port
# budgets count from the register nearest the mean arrival on the wires at hand;
# the parasitics then follow again, as port loads set after them are not timed
proc read_constraints {{parasitics {}}} {
  read_sdc $::env(SDC_FILE)
  foreach port $::env(FLOW_FREE_PORTS) { unset_case_analysis [get_ports $port] }
  if {$::clock_tree_built} { set_propagated_clock [all_clocks] }
  if {[llength $parasitics]} { uplevel #0 $parasitics }
}
read_constraints
