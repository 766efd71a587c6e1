set input_stage 5_place
set tree_built 0
source flow/common/open_stage.tcl

# the tree builder gets the resistance of the clock layers, about a third of the
# platform's clock wire estimate
set_wire_rc -clock -layers $::env(CTS_WIRE_LAYERS)

# SRAM clock pins come off the clock while the tree is built; left on, the tree
# builder gives them a tree of their own, clocked well before the registers
set block [ord::get_db_block]
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm $::env(MACRO_CLOCK_PIN)]
  lappend macro_clocks [list $inst $iterm [$iterm getNet]]
  $iterm disconnect
}

build_clock_tree -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS)

# each SRAM clock pin gets a buffer of its own beside it, fed from the net ahead
# of the nearest leaf buffer of the free tree, so that it is clocked at the
# registers' latency and never behind a gate; on the leaf net itself its 25 fF
# load slowed that leaf's edge to 97 ps. A spare register's clock pin is held by
# its group's tie cell, which is no leaf buffer
source flow/common/clock_branch.tcl
set leaf_buffers {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  if {[string match $::env(SPARE_PREFIX)* [$inst getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  if {[dict exists $leaf_buffers [[$driver getInst] getName]] || [behind_gate $net]} continue
  dict set leaf_buffers [[$driver getInst] getName] [$driver getInst]
}
set buffer_master [[ord::get_db] findMaster $::env(CTS_MACRO_BUFFER)]
set report [open $build/reports/6_cts_macros.txt w]
set index 0
foreach entry $macro_clocks {
  lassign $entry inst iterm
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  dict for {name leaf} $leaf_buffers {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }
  set parent [[$nearest findITerm A] getNet]

  # the buffer starts on the pin, outside the macro, and legalization takes it to
  # the nearest free site
  set macro_box [$inst getBBox]
  set x [expr {abs($pin_x - [$macro_box xMin]) < abs([$macro_box xMax] - $pin_x) ?
    [$macro_box xMin] - [$buffer_master getWidth] : [$macro_box xMax]}]
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_macro_$index]
  set net [odb::dbNet_create $block clknet_macro_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  puts $report [format "%s from %s, as leaf %s %.1f um away" [$inst getName] [$parent getName] \
    [$nearest getName] [ord::dbu_to_microns $nearest_distance]]
  incr index
}
close $report
global_connect
detailed_placement
set_dont_touch [get_cells clkbuf_macro_*]

# port budgets count from the mean arrival of the built tree
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints {estimate_parasitics -placement}
set stage 6_cts_tree
source flow/common/report_timing.tcl
source flow/common/report_clock.tcl

# an input's budget starts at the late edge of the mean register and its capture
# at the early edge of the register that takes it, about 30 ps apart with the
# derates and no common path to credit; registers that take an input with less
# than CTS_PORT_SLACK in hand get one more buffer on their clock, which keeps
# them well within the sign-off's bound on port registers around the mean
set late_clocks {}
foreach end [find_timing_paths -from [all_inputs] -path_delay max -group_path_count 10000 \
    -endpoint_path_count 1 -slack_max $::env(CTS_PORT_SLACK)] {
  set inst [$block findInst [get_full_name [get_cells -of_objects [get_property $end endpoint]]]]
  if {$inst eq "NULL" || ![string match SDF* [[$inst getMaster] getName]]} continue
  if {[string match $::env(SPARE_PREFIX)* [$inst getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  dict lappend late_clocks [$net getName] "[$inst getName]/CLK"
}
set index 0
dict for {net pins} $late_clocks {
  insert_buffer -buffer_cell $::env(CTS_PORT_BUFFER) -load_pins [get_pins [lsort -unique $pins]] \
    -buffer_name clkbuf_port_$index -net_name clknet_port_$index
  incr index
}
detailed_placement
if {$index} { set_dont_touch [get_cells clkbuf_port_*] }
puts "port registers: [llength [lsort -unique [concat {*}[dict values $late_clocks]]]] on $index later clocks"
estimate_parasitics -placement
read_constraints {estimate_parasitics -placement}

# setup first, then hold at both corners with a margin for the routed wires
repair_timing -setup -skip_pin_swap
repair_timing -hold -skip_pin_swap -hold_margin $::env(HOLD_MARGIN)
detailed_placement
optimize_mirroring
check_placement -verbose

read_constraints {estimate_parasitics -placement}
set stage 6_cts
source flow/common/report_timing.tcl
source flow/common/report_clock.tcl
source flow/common/report_spares.tcl

write_db $build/6_cts.odb
