set build $::env(BUILD_DIR)
set corner $::env(VIEW_CORNER)
set top $::env(DESIGN_TOP)

# one corner a session: with several loaded, every view takes the slow corner's
# clock-to-output
switch $corner {
  slow - slow_estimate { set libs $::env(LIB_FILES) }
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

# the estimate's copy of the parasitics: coupling doubled on every signal net and
# kept on the clock nets, as the coupling check times both levels
if {$corner eq "slow_estimate"} {
  set clock_nets {}
  foreach pin [get_pins -hierarchical -filter "direction == output" *] {
    if {[sta::is_clock $pin]} { dict set clock_nets [get_full_name [get_nets -of_objects $pin]] 1 }
  }
  foreach port [get_ports *] {
    if {[sta::is_clock [sta::get_port_pin $port]]} { dict set clock_nets [get_full_name [get_nets [get_full_name $port]]] 1 }
  }
  set out [open $build/${top}_${corner}_clock_nets.txt w]
  puts $out [join [lsort [dict keys $clock_nets]] \n]
  close $out
  exec scripts/coupling_spef $::env(VIEW_SPEF) --clock-nets $build/${top}_${corner}_clock_nets.txt \
    --late $build/${top}_${corner}_late.spef --early $build/${top}_${corner}_early.spef >@ stdout 2>@ stderr
  read_spef $build/${top}_${corner}_late.spef
}

# scan enable left free, so that the shift paths through the ports have arcs too
foreach port $::env(FLOW_FREE_PORTS) { unset_case_analysis [get_ports $port] }

write_timing_model -library_name ${top}_${corner} -cell_name $top $build/${top}_${corner}.lib
