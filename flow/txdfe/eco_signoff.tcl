# setup again on OpenROAD's extraction, which the final stage and the sign-off
# take: it hangs the coupling of a long straight wire on the wire's far end, where
# the router's own extraction spreads it along the wire, so the long bus wires
# are slower here than in the routed repair's rounds (17.8 ps on station b's
# symbol word to partition 2 in release 3.0)
set round 0
while 1 {
  extract_routed 9_eco_signoff
  read_constraints {foreach corner $flow_corners { read_spef -corner $corner $build/9_eco_signoff.spef }}
  set stage 9_eco_signoff$round
  source flow/common/report_timing.tcl
  if {[worst_slack -max] >= $::env(ROUTED_SETUP_MARGIN) || $round == 3} break
  incr round

  # sizing only, so that every wire keeps its extracted values until the next
  # extraction, and the clock tree keeps its balance
  global_route -start_incremental
  repair_timing -setup -setup_margin $::env(ROUTED_SETUP_MARGIN) -skip_pin_swap -skip_buffering \
    -skip_gate_cloning -skip_last_gasp
  detailed_placement
  global_route -end_incremental -congestion_report_file $build/reports/9_eco_signoff_congestion.rpt
  detailed_route -output_drc $build/reports/9_eco_signoff_drc.rpt
}
