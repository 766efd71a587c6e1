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

# a clock gate that global placement left more than GATE_BANK_DISTANCE from the
# middle of the registers behind it, off towards its enable, goes to that middle
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  if {[string match $::env(SPARE_PREFIX)* [$inst getName]]} continue
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
  if {!$count} continue
  set middle_x [expr {round($sum_x / $count)}]
  set middle_y [expr {round($sum_y / $count)}]
  lassign [$inst getLocation] x y
  if {abs($x - $middle_x) + abs($y - $middle_y) > [ord::microns_to_dbu $::env(GATE_BANK_DISTANCE)]} {
    $inst setLocation $middle_x $middle_y
  }
}

source flow/common/scan_stitch.tcl
source flow/common/spares.tcl
if {[file exists $::env(FLOW_LEVEL_DIR)/revision.tcl]} { source $::env(FLOW_LEVEL_DIR)/revision.tcl }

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
if {[file exists $::env(FLOW_LEVEL_DIR)/report_segments.tcl]} { source $::env(FLOW_LEVEL_DIR)/report_segments.tcl }
if {[llength [[ord::get_db_block] getRegions]]} { source flow/common/report_regions.tcl }

source flow/common/report_spares.tcl

write_db $build/5_place.odb
write_def $build/5_place.def
write_verilog $build/5_place.v

source flow/common/report_gate.tcl
