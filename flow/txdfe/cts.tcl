set input_stage 5_place
set tree_built 0
source flow/common/open_stage.tcl
set_wire_rc -clock -layers $::env(CTS_WIRE_LAYERS)

# trunk and taps by hand, then trees on the region nets, the nets behind the
# clock gates on them, and hclk with the nets behind its gates
source $::env(FLOW_LEVEL_DIR)/clock_trunk.tcl

# the clock gates on each region net, in groups of a few neighbours, each group
# with a tap of its own from the trunk net that feeds the region, so that the
# gates' registers can be delayed apart from the region's; a tap for every gate
# loaded the arm's last net with 33 taps, whose slow edge cost each about 200 ps
set gate_group $::env(CTS_GATE_GROUP)
set gate_index 0
set gate_nets {}
foreach net_name $trunk_register_nets {
  set net [$block findNet $net_name]
  set source [[[[$net getFirstOutput] getInst] findITerm A] getNet]
  set gates {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![string match ICG* [[$inst getMaster] getName]] || [[$iterm getMTerm] getName] ne "CLK"} continue
    lassign [$inst getLocation] x y
    lappend gates [list $iterm $x $y]
  }
  set gates [lsort -integer -index 1 $gates]
  for {set first 0} {$first < [llength $gates]} {incr first $gate_group} {
    set members [lrange $gates $first [expr {$first + $gate_group - 1}]]
    set sum_x 0
    set sum_y 0
    foreach member $members {
      incr sum_x [lindex $member 1]
      incr sum_y [lindex $member 2]
    }
    set tap [trunk_cell clk_tap_gate$gate_index [ord::dbu_to_microns [expr {$sum_x / [llength $members]}]] \
      [ord::dbu_to_microns [expr {$sum_y / [llength $members]}]]]
    # legalized with the tree, since the spot may hold a tap cell or another tap
    $tap setPlacementStatus PLACED
    feed $tap $source
    set tap_net [trunk_net clk_tap_gate$gate_index]
    drive $tap $tap_net
    foreach member $members {
      set iterm [lindex $member 0]
      $iterm disconnect
      $iterm connect $tap_net
    }
    lappend gate_nets [$tap_net getName]
    incr gate_index
  }
}
set_dont_touch [get_cells {clk_trunk_* clk_tap_*}]

set hclk_net [[[$block findBTerm hclk] getNet] getName]
set tree_nets $trunk_register_nets
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  if {[[[$inst findITerm CLK] getNet] getName] ni [concat $trunk_register_nets $gate_nets $hclk_net]} continue
  lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
}
lappend tree_nets $hclk_net

clock_tree_synthesis -clk_nets $tree_nets -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -max_skew $::env(CTS_MAX_SKEW) -max_slew $::env(CTS_MAX_SLEW)
detailed_placement

# the taps are balanced on global routes, since the placement's estimate put the
# far column's pins 150 ps earlier than these did, and again on the extracted
# wires in the routed repair (flow/txdfe/eco.tcl)
foreach {layer share} $::env(ROUTING_LAYER_ADJUSTMENTS) { set_global_routing_layer_adjustment $layer $share }
global_route
set ::clock_tree_built 1
estimate_parasitics -global_routing
read_constraints {estimate_parasitics -global_routing}

set stage 6_cts_trunk
source $::env(FLOW_LEVEL_DIR)/report_levels.tcl
set latency [partition_latency $::env(PARTITION_LIB)]

source $::env(FLOW_LEVEL_DIR)/balance.tcl
set changes [balance_taps $latency {estimate_parasitics -global_routing} $build/reports/6_cts_balance.txt]
puts "delay buffers: $changes"
detailed_placement

# timing and repair on the global routes from here on
global_route
read_constraints {estimate_parasitics -global_routing}
set stage 6_cts_tree
source flow/common/report_timing.tcl
source $::env(FLOW_LEVEL_DIR)/report_levels.tcl

# setup first, then hold at both corners with a margin for the routed wires
global_route -start_incremental
repair_timing -setup -skip_pin_swap
repair_timing -hold -skip_pin_swap -hold_margin $::env(HOLD_MARGIN)
detailed_placement
optimize_mirroring
check_placement -verbose
global_route -end_incremental

read_constraints {estimate_parasitics -global_routing}
set stage 6_cts
source flow/common/report_timing.tcl
source $::env(FLOW_LEVEL_DIR)/report_levels.tcl

write_db $build/6_cts.odb
