# txdfe top level settings, by stage of the flow

# partition views, written by the partition's own flow
PARTITION := subband
PARTITION_LEF ?= build/subband/subband.lef
PARTITION_LIB ?= build/subband/subband_slow.lib
PARTITION_FAST_LIB ?= build/subband/subband_fast.lib
PARTITION_ESTIMATE_LIB ?= build/subband/subband_slow_estimate.lib
BLOCK_GDS := build/subband/subband.gds
MACRO_LEFS += $(PARTITION_LEF)
MACRO_LIB_FILES += $(PARTITION_LIB)

# synthesis: the partitions stay instances of their own views
SDC_FILE := constraints/txdfe_func.sdc
SCAN_SDC_FILE := constraints/txdfe_scan.sdc
SYNTH_EFFORT := medium
SYNTH_BLACKBOXES := $(PARTITION)

# the revision field's tie pairs keep their cells and nets from synthesis on,
# because the placement's tie repair would delete each connected tie and place
# a new one beside its load, far from its partner
DONT_TOUCH_INSTANCES := u_reg_bank.u_revision

# floorplan: outline on the site grid (11,804 sites by 1,180 rows), with a core
# four rows inside it as in the partition; the partitions stand in two rows of
# three with channels of at most PARTITION_CHANNEL, over a band of BAND_HEIGHT
# and west of a hub of HUB_WIDTH
DIE_AREA := 0 0 637.416 318.6
CORE_AREA := 1.08 1.08 636.336 317.52
PARTITION_CHANNEL := 10.0
BAND_HEIGHT := 25.92
HUB_WIDTH := 30.0
MACRO_PLACE_HALO := 1.08
TAP_DISTANCE := 24
IO_PLACER_V := M5
IO_PLACER_H := M4

# power grid: M8 and M9 mesh fed by bumps of BUMP_PAD um at BUMP_PITCH um per rail
PDN_TCL := flow/txdfe/grid.tcl
BUMP_PITCH := 50
BUMP_PAD := 16

# scan: the top's own chains are scan_in and scan_out 24 to 27, cut west to
# east, with the hclk registers alone on chain 27; partition p's chain c runs
# from scan_in[4p + c] to scan_out[4p + c]; the reset and handshake
# synchronizers stay off the chains
SCAN_CHAINS := 4
SCAN_FIRST_CHAIN := 24
SCAN_OWN_CHAINS := u_ahb_slave.*=27
SCAN_BLOCK_CHAINS := 4
SCAN_EXCLUDE := *u_reset_west* *u_reset_hub* *u_reset_ahb* *u_req_sync* *u_ack_sync* *u_alive_sync*
FLOW_FREE_PORTS := scan_en

# placement: the top's own cells in the regions of flow/txdfe/regions.tcl
PLACE_DENSITY := 0.62

# a clock gate farther than this (um) from the middle of its bank is moved there
GATE_BANK_DISTANCE := 50

# spare groups on tiles of about SPARE_PITCH um, in the band and the hub; every
# unit's cells within SPARE_DISTANCE_MAX um of a group
SPARE_PITCH := 60
SPARE_DISTANCE_MAX := 60

# spare bus repeaters (flow/txdfe/bus_spares.tcl): groups of SPARE_BUS_GROUP
# along the band, the channels and the hub, so that every repeater and station
# of a bus lies within SPARE_BUS_DISTANCE_MAX um of a spare SPARE_BUS_BUFFER,
# the cell that repair puts on the buses' long wires
SPARE_BUS_BUFFER := BUFx3_ASAP7_75t_SL
SPARE_BUS_GROUP := $(SPARE_BUS_BUFFER):4 INVx2_ASAP7_75t_SL:2 TIEHIx1_ASAP7_75t_R:1 TIELOx1_ASAP7_75t_R:1
SPARE_BUS_DISTANCE_MAX := 60
SPARE_BUS_PINS := sym_* cw_* tim_* smp_* sts_*
SPARE_BUS_STATIONS := u_sta_* u_hub_*

# the revision field: REVISION_BITS pairs of tie cells under REVISION_TIES, each
# placed abutting by flow/txdfe/revision.tcl
REVISION_TIES := u_reg_bank.u_revision
REVISION_BITS := 8
MIN_ROUTING_LAYER := M2
MAX_ROUTING_LAYER := M7

# floorplan targets held by scripts/check_floorplan.tcl; utilization there counts
# the partitions, so the top's own regions are held to REGION_UTILIZATION_MAX
# as well (flow/common/report_regions.tcl)
OUTLINE_WIDTH := 637.416
OUTLINE_HEIGHT := 318.6
UTILIZATION_MAX := 85
REGION_UTILIZATION_MAX := 70
PIN_SIDES := sym_*=west clk=west rst_n=west smp_*=east ahb_*=north hclk=north hresetn=north scan_*=south
SUPPLY_PIN_LAYER := M9

# abstract: supply pins written in pieces of the M9 strap pitch
SUPPLY_PIN_SEGMENT := 10.8

# clock tree: the trunk of flow/txdfe/clock_trunk.tcl (a feed to a distribution
# point under column 1, mirrored branches to the columns, a stem of the top's
# own split west and east), then trees of LVT buffers of the BUFx12f class on
# the region nets; taps are balanced with the trunk's own cells only
MIN_CLOCK_LAYER := M4
MAX_CLOCK_LAYER := M7
CTS_SCRIPT := flow/txdfe/cts.tcl
CTS_WIRE_LAYERS := M4 M5
CTS_ROOT_BUFFER := BUFx12f_ASAP7_75t_L
CTS_BUFFERS := BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
CTS_MAX_SKEW := 40
CTS_MAX_SLEW := 50



# repair margins in ps, as in the partition
HOLD_MARGIN := 8
SETUP_MARGIN := 5
ROUTED_HOLD_MARGIN := 6

# the repair on the global routes closes every endpoint within reach, also
# where it cannot mend the worst one
GROUTE_REPAIR_EVERY_END := 1

# the router's routed repair times its rounds on its own extraction, which still
# reads the reset's path into the hub's clock gates up to 22 ps faster than the
# final stage's, so it aims 10 ps higher than the partition. The pass after it
# (flow/txdfe/eco_signoff.tcl) repairs on the final stage's extraction, with the
# coupling estimate on the bus nets and the partition's view under it, to
# SIGNOFF_PASS_MARGIN; with buffering the third round was the best of four
# (runs/txdfe-12-coupling.rst). Each round sets aside up to
# SIGNOFF_PASS_SET_ASIDE endpoints that its repair cannot mend
ROUTED_SETUP_MARGIN := 15
SIGNOFF_PASS_ROUNDS := 3
SIGNOFF_PASS_MARGIN := 5
SIGNOFF_PASS_BUFFERING := 1
SIGNOFF_PASS_SET_ASIDE := 100

# global route: share of each layer's tracks kept back from the global router
ROUTING_LAYER_ADJUSTMENTS := M2 0.3 M3 0.25 M4 0.25 M5 0.25 M6 0.25 M7 0.25

# the bus segments' long runs under a wider spacing (flow/txdfe/bus_rules.tcl):
# the layers of the rule, and the shortest net, as half the perimeter of its pins
BUS_RULE_LAYERS := M4 M5 M6 M7
BUS_RULE_MIN_SPAN := 40
