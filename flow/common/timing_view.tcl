set build $::env(BUILD_DIR)
set corner $::env(VIEW_CORNER)
set top $::env(DESIGN_TOP)

# one corner a session: with several loaded, every view takes the slow corner's
# clock-to-output
switch $corner {
  slow { set libs $::env(LIB_FILES) }
  typical { set libs $::env(TYPICAL_LIB_FILES) }
  fast { set libs $::env(FAST_LIB_FILES) }
  default { error "no libraries for corner $corner" }
}
foreach lib [concat $libs $::env(MACRO_LIB_FILES)] { read_liberty $lib }
read_db $build/$::env(VIEW_STAGE).odb

# the constraints without their boundary drivers, which the model would count
# into every arc, the clock port's too
set in [open $::env(SDC_FILE)]
set out [open $build/${top}_${corner}_view.sdc w]
while {[gets $in line] >= 0} {
  if {![string match "set_driving_cell *" [string trimleft $line]]} { puts $out $line }
}
close $in
close $out
source $::env(SET_RC_TCL)

# a routed stage brings its parasitics and its tree, and the port budgets then
# count from the tree's mean arrival
if {$::env(VIEW_SPEF) ne ""} {
  read_spef $::env(VIEW_SPEF)
  set ::clock_tree_built 1
  read_sdc $build/${top}_${corner}_view.sdc
  set_propagated_clock [all_clocks]
  read_spef $::env(VIEW_SPEF)
} else {
  read_sdc $build/${top}_${corner}_view.sdc
  estimate_parasitics -placement
}

# scan enable left free, so that the shift paths through the ports have arcs too
foreach port $::env(FLOW_FREE_PORTS) { unset_case_analysis [get_ports $port] }

write_timing_model -library_name ${top}_${corner} -cell_name $top $build/${top}_${corner}.lib
