# txdfe top level settings, by stage of the flow

# partition views, written by the partition's own flow
PARTITION := subband
PARTITION_LEF ?= build/subband/subband.lef
PARTITION_LIB ?= build/subband/subband_slow.lib
MACRO_LEFS += $(PARTITION_LEF)
MACRO_LIB_FILES += $(PARTITION_LIB)

# synthesis: the partitions stay instances of their own views
SDC_FILE := constraints/txdfe_func.sdc
SCAN_SDC_FILE := constraints/txdfe_scan.sdc
SYNTH_EFFORT := medium
SYNTH_BLACKBOXES := $(PARTITION)

# floorplan: outline on the site grid (11,264 sites by 1,132 rows), with a core
# four rows inside it as in the partition; the partitions stand in two rows of
# three with channels of at most PARTITION_CHANNEL, over a band of BAND_HEIGHT
# and west of a hub of HUB_WIDTH
DIE_AREA := 0 0 608.256 305.64
CORE_AREA := 1.08 1.08 607.176 304.56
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
MIN_ROUTING_LAYER := M2
MAX_ROUTING_LAYER := M7

# floorplan targets held by scripts/check_floorplan.tcl; utilization there counts
# the partitions, so the top's own regions are held to REGION_UTILIZATION_MAX
# as well (flow/txdfe/report_regions.tcl)
UTILIZATION_MAX := 85
REGION_UTILIZATION_MAX := 70
PIN_SIDES := sym_*=west clk=west rst_n=west smp_*=east ahb_*=north hclk=north hresetn=north scan_*=south
SUPPLY_PIN_LAYER := M9
