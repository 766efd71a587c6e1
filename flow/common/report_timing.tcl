# placed or routed timing: summary, worst slack of each unit, worst paths
set report $build/reports/$stage
set out [open $report.timing.txt w]

set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
puts $out [format "setup wns %.1f ps tns %.1f ps" $setup_wns $setup_tns]
puts $out [format "hold wns %.1f ps tns %.1f ps" $hold_wns $hold_tns]
foreach corner [expr {[info exists flow_corners] ? $flow_corners : {}}] {
  puts $out [format "%s setup wns %.1f ps tns %.1f ps, hold wns %.1f ps tns %.1f ps" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}

set cells 0
set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  incr cells
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
puts $out [format "cells %d area %.1f um2" $cells $area]

# utilization: cells, taps and macros over the core, fillers left out
set block [ord::get_db_block]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} continue
  set used [expr {$used + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set core [$block getCoreArea]
puts $out [format "utilization %.1f%%" [expr {100.0 * $used / ([ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]])}]]

# worst setup and hold slack at the endpoints of each unit, named by the first
# two levels of the instance path
array set worst_setup {}
array set worst_hold {}
set endpoints [all_registers -data_pins]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend endpoints {*}[get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"]
  }
}
foreach pin $endpoints {
  if {[sta::is_clock $pin]} continue
  set name [get_full_name $pin]
  set parts [split [lindex [split $name /] 0] .]
  set unit [expr {[llength $parts] > 2 ? [join [lrange $parts 0 1] .] : ([llength $parts] == 2 ? [lindex $parts 0] : "top")}]
  set slack [get_property $pin slack_max]
  if {$slack ne "" && $slack ne "INF" && (![info exists worst_setup($unit)] || $slack < $worst_setup($unit))} { set worst_setup($unit) $slack }
  set slack [get_property $pin slack_min]
  if {$slack ne "" && $slack ne "INF" && (![info exists worst_hold($unit)] || $slack < $worst_hold($unit))} { set worst_hold($unit) $slack }
}
puts $out "\nunit  worst setup  worst hold (ps)"
foreach unit [lsort [array names worst_setup]] {
  set hold [expr {[info exists worst_hold($unit)] ? [format %.1f $worst_hold($unit)] : "-"}]
  puts $out [format "%-40s %8.1f %8s" $unit $worst_setup($unit) $hold]
}
close $out

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end >> $report.timing.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $report.setup_paths.txt
report_checks -path_delay min -group_path_count 5 > $report.hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.drv.txt
puts [exec grep -E "(setup|hold) wns|^utilization" $report.timing.txt]
