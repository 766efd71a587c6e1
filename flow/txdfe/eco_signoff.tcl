# setup again on OpenROAD's extraction, which the final stage and the sign-off
# take: it hangs the coupling of a long straight wire on the wire's far end, where
# the router's own extraction spreads it along the wire, so the long bus wires
# are slower here than in the routed repair's rounds (17.8 ps on station b's
# symbol word to partition 2 in release 3.0). The bus segments' nets are timed
# at the slow corner with the coupling estimate of the sign-off's coupling check
# (scripts/coupling_spef), every other net as extracted

source $::env(FLOW_LEVEL_DIR)/segments.tcl

# every signal net on the worst path into each end of every segment
proc bus_nets {} {
  set found {}
  foreach {bus name from to} $::segments {
    set args [list -path_delay max -group_path_count 10000 -endpoint_path_count 1]
    lappend args [expr {[lindex $from 0] eq "pin" ? "-through" : "-from"}] [objects $from]
    lappend args [expr {[lindex $to 0] eq "pin" ? "-through" : "-to"}] [objects $to]
    foreach path [find_timing_paths {*}$args] {
      foreach point [get_property $path points] {
        foreach net [get_nets -quiet -of_objects [get_property $point pin]] {
          set db_net [[ord::get_db_block] findNet [get_full_name $net]]
          if {$db_net ne "NULL" && [$db_net getSigType] eq "SIGNAL"} { dict set found [$db_net getName] 1 }
        }
      }
    }
  }
  return [dict keys $found]
}

# the partitions' slow view under the estimate as well, which the check reads
# on their own nets; read last, it gives the slow corner's partition delays
# until the plain view is read again after the pass
read_liberty -corner slow $::env(PARTITION_ESTIMATE_LIB)

set round 0
while 1 {
  extract_routed 9_eco_signoff
  read_constraints {foreach corner $flow_corners { read_spef -corner $corner $build/9_eco_signoff.spef }}
  set stage 9_eco_signoff$round
  source flow/common/report_timing.tcl

  # the estimate on the bus nets at the slow corner
  set out [open $build/9_eco_bus_nets.txt w]
  puts $out [join [bus_nets] \n]
  close $out
  exec scripts/coupling_spef $build/9_eco_signoff.spef --nets $build/9_eco_bus_nets.txt \
    --late $build/9_eco_bus_late.spef --early $build/9_eco_bus_early.spef > $build/logs/9_eco_bus_spef.log 2>@1
  read_spef -corner slow $build/9_eco_bus_late.spef
  set stage 9_eco_bus_estimate$round
  source flow/common/report_timing.tcl
  source $::env(FLOW_LEVEL_DIR)/report_segments.tcl
  if {[worst_slack -max] >= $::env(SIGNOFF_PASS_MARGIN) || $round == $::env(SIGNOFF_PASS_ROUNDS)} break
  incr round

  # sizing, and buffering where the level allows it; the new and resized cells'
  # nets are routed again, and the clock tree keeps its balance
  set options [list -setup -setup_margin $::env(SIGNOFF_PASS_MARGIN) -skip_pin_swap -skip_gate_cloning -skip_last_gasp]
  if {!$::env(SIGNOFF_PASS_BUFFERING)} { lappend options -skip_buffering }
  global_route -start_incremental
  repair_timing {*}$options

  # the repair stops on the worst end when it cannot mend it, and leaves the
  # rest. Such ends are set aside one at a time, so that it goes on to the
  # others, and every end is timed again before the round's routing
  set out [open $build/reports/9_eco_set_aside$round.txt w]
  set aside {}
  while {[llength $aside] < $::env(SIGNOFF_PASS_SET_ASIDE)} {
    set path [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
    if {$path eq "" || [get_property $path slack] >= $::env(SIGNOFF_PASS_MARGIN)} break
    set end [get_property $path endpoint]
    puts $out [format "%s %.1f" [get_full_name $end] [get_property $path slack]]
    lappend aside $end
    set_false_path -setup -to $end
    repair_timing {*}$options
  }
  close $out
  foreach end $aside { unset_path_exceptions -setup -to $end }

  detailed_placement
  global_route -end_incremental -congestion_report_file $build/reports/9_eco_signoff_congestion.rpt
  detailed_route -output_drc $build/reports/9_eco_signoff_drc.rpt
}
read_liberty -corner slow $::env(PARTITION_LIB)
