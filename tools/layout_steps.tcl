# the router's own commands, which OpenROAD lacks; the layout scripts under
# flow/ call them only through these steps

# extraction rules for the router's own extraction
proc extraction_rules {} {
  set_extraction_rules_file $::env(RCX_RULES)
}

# the router's extraction of the routed wires, timed with the constraints read again
proc extract_for_timing {} {
  extract_parasitics -for_timing
  read_constraints {extract_parasitics -for_timing}
}

# repair on the routed design; each round routes and extracts again and is
# undone if it loses
proc repair_routed {} {
  repair_routed_timing -setup_margin $::env(ROUTED_SETUP_MARGIN) -hold_margin $::env(ROUTED_HOLD_MARGIN) \
    -repair_args {-skip_pin_swap} -hold_args [list -skip_pin_swap]
}

# setup repair that goes on where its worst end cannot meet, and closes the
# other ends within reach
proc repair_every_end {} {
  set_opt_config -close_reachable 1
}

# rule check of the routed rows, without routing
proc check_routes {report} {
  detailed_route -check_only -output_drc $report
}

# the tree builder with the level's skew and slew bounds
proc build_clock_tree {args} {
  clock_tree_synthesis {*}$args -max_skew $::env(CTS_MAX_SKEW) -max_slew $::env(CTS_MAX_SLEW)
}

# open or dangling wiring
proc wiring_faults {} {
  check_wiring
}
