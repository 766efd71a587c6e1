# subband partition settings, by stage of the flow

# synthesis
SDC_FILE := constraints/subband_func.sdc
SCAN_SDC_FILE := constraints/subband_scan.sdc
SYNTH_EFFORT := high

# floorplan: outline on the site grid, and a core 1.08 um (four rows) inside it so
# that only the M6 straps reach the edge as supply pins (3,350 sites by 492 rows)
DIE_AREA := 0 0 183.06 135.0
CORE_AREA := 1.08 1.08 181.98 133.92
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

# placement
PLACE_DENSITY := 0.62
MIN_ROUTING_LAYER := M2
MAX_ROUTING_LAYER := M6

# floorplan targets held by scripts/check_floorplan.tcl
UTILIZATION_MAX := 62
PIN_SIDES := *=south
SUPPLY_PIN_LAYER := M6
