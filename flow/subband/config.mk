# subband partition settings, by stage of the flow

# synthesis
SDC_FILE := constraints/subband_func.sdc
SCAN_SDC_FILE := constraints/subband_scan.sdc
SYNTH_EFFORT := high

# floorplan: outline on the site grid, and a core 1.08 um (four rows) inside it so
# that only the M6 straps reach the edge as supply pins (3,530 sites by 516 rows)
DIE_AREA := 0 0 192.78 141.48
CORE_AREA := 1.08 1.08 191.70 140.40
MACRO_PLACE_HALO := 2.16
MACRO_CHANNEL := 14.0
TAP_DISTANCE := 24
IO_PLACER_V := M5
IO_PLACER_H := M4

# power grid
PDN_TCL := flow/subband/grid.tcl

# scan: chains per partition, and flops that stay off the chains
SCAN_CHAINS := 4
SCAN_EXCLUDE := *u_reset_sync*
FLOW_FREE_PORTS := scan_en

# placement; the port registers' regions at the south edge
# (flow/subband/regions.tcl) are held to the partition's utilization
PLACE_DENSITY := 0.62
REGION_UTILIZATION_MAX := 62

# a clock gate farther than this (um) from the middle of its bank is moved there
GATE_BANK_DISTANCE := 0

# spare groups on tiles of about SPARE_PITCH um; every unit's cells within
# SPARE_DISTANCE_MAX um of a group
SPARE_PITCH := 24
SPARE_DISTANCE_MAX := 40
MIN_ROUTING_LAYER := M2
MAX_ROUTING_LAYER := M6

# floorplan targets held by scripts/check_floorplan.tcl
OUTLINE_WIDTH := 192.78
OUTLINE_HEIGHT := 141.48
UTILIZATION_MAX := 62
PIN_SIDES := *=south
SUPPLY_PIN_LAYER := M6

# abstract: supply pins written in pieces of the top's M7 join pitch
SUPPLY_PIN_SEGMENT := 10.8

# clock tree: LVT buffers of the BUFx12f class, balanced within the partition's
# share of the skew across both levels, on M4 and M5 with those layers' wire RC
MIN_CLOCK_LAYER := M4
MAX_CLOCK_LAYER := M5
CTS_WIRE_LAYERS := M4 M5
CTS_ROOT_BUFFER := BUFx12f_ASAP7_75t_L
CTS_BUFFERS := BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
CTS_MAX_SKEW := 40
CTS_MAX_SLEW := 50

# SRAM clock pins, each driven by a buffer of its own on the register tree
MACRO_CLOCK_PIN := clk
CTS_MACRO_BUFFER := BUFx6f_ASAP7_75t_L

# registers that take an input with less than CTS_PORT_SLACK ps in hand are
# clocked one buffer later
CTS_PORT_SLACK := 10
CTS_PORT_BUFFER := BUFx6f_ASAP7_75t_L

# repair margins in ps: hold from the tree on, setup from global routing on, and
# hold again on the routed wires
HOLD_MARGIN := 8
SETUP_MARGIN := 5
ROUTED_HOLD_MARGIN := 6

# global route: share of each layer's tracks kept back from the global router
ROUTING_LAYER_ADJUSTMENTS := M2 0.3 M3 0.25 M4 0.25 M5 0.25 M6 0.25

# views for the top, from the routed partition; the top's last repair also
# times its bus segments with the slow view under the coupling estimate
VIEW_STAGE := 10_final
VIEW_EXTRA_CORNERS := slow_estimate
