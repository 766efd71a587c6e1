set input_stage 5_place
set tree_built 0
source flow/common/open_stage.tcl
set_wire_rc -clock -layers $::env(CTS_WIRE_LAYERS)

# trunk and taps by hand, then trees on the nets behind the clock gates, and
# last on the region nets and hclk
source $::env(FLOW_LEVEL_DIR)/clock_trunk.tcl

# the clock gates stay sinks of their region's net; the trees behind them are
# built first, so that the region's tree is then balanced with the time behind
# each gate, which the tree builder counts as the gate's insertion delay
set_dont_touch [get_cells {clk_trunk_* clk_tap_*}]

set hclk_net [[[$block findBTerm hclk] getNet] getName]
set gated_nets {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  if {[string match $::env(SPARE_PREFIX)* [$inst getName]]} continue
  if {[[[$inst findITerm CLK] getNet] getName] ni [concat $trunk_register_nets $hclk_net]} continue
  lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
}
build_clock_tree -clk_nets $gated_nets -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS)
build_clock_tree -clk_nets [concat $trunk_register_nets $hclk_net] -root_buf $::env(CTS_ROOT_BUFFER) \
  -buf_list $::env(CTS_BUFFERS)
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
source flow/common/report_spares.tcl

write_db $build/6_cts.odb
