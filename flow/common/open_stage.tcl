# a stage from the clock tree on: both corners, the constraints, propagated clocks
# once the tree is built, and the level's routing layers
source flow/common/corners.tcl
source $::env(LAYOUT_STEPS)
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

# parasitics of the routed design as the sign-off extracts them, read for each
# corner; returns the SPEF's path
proc extract_routed {name} {
  global build flow_corners
  write_def $build/$name.def
  set ::env(EXTRACT_DEF) $build/$name.def
  set ::env(EXTRACT_SPEF) $build/$name.spef
  exec {*}$::env(OPENROAD) flow/common/extract.tcl > $build/logs/${name}_extract.log 2>@1
  foreach corner $flow_corners { read_spef -corner $corner $build/$name.spef }
  return $build/$name.spef
}
