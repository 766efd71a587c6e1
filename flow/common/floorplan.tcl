source flow/common/load.tcl

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEFS)] { read_lef $lef }
read_verilog $build/1_synth.v
link_design $::env(DESIGN_TOP)
read_sdc $::env(SDC_FILE)

# kept instances of synthesis: their cells and nets stay through every repair
if {[info exists ::env(DONT_TOUCH_INSTANCES)]} {
  foreach instance $::env(DONT_TOUCH_INSTANCES) {
    set cells [get_cells -quiet $instance.*]
    if {![llength $cells]} { error "no cells under the kept instance $instance" }
    set_dont_touch $cells
    set_dont_touch [get_nets -of_objects [get_pins -of_objects $cells -filter "direction == output"]]
  }
}

initialize_floorplan -die_area $::env(DIE_AREA) -core_area $::env(CORE_AREA) -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

# macros stand on the edges, with rows cut around them
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]
source $::env(FLOW_LEVEL_DIR)/macros.tcl

set halo $::env(MACRO_PLACE_HALO)
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) -halo_width_x $halo -halo_width_y $halo

source $::env(FLOW_LEVEL_DIR)/pins.tcl

report_design_area > $build/reports/2_floorplan_area.txt
write_db $build/2_floorplan.odb
