# clock arrival at every register and SRAM clock pin, at each corner: insertion
# is the latest arrival, skew the spread of the arrivals midway between early and
# late, and the registers on port paths are measured against the registers' mean
set report $build/reports/$stage
set out [open $report.clock.txt w]
set head "(clk ^) r "

set port_registers {}
foreach end [find_timing_paths -from [all_inputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  dict set port_registers [get_full_name [get_cells -of_objects [get_property $end endpoint]]] 1
}
foreach end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  dict set port_registers [get_full_name [get_cells -of_objects [get_property $end startpoint]]] 1
}

# spare registers' clock pins are held low by their tie cells and are no sinks
set sinks [all_registers -clock_pins -edge_triggered]
set sinks [lmap pin $sinks { if {[string match $::env(SPARE_PREFIX)* [get_full_name $pin]]} continue; set pin }]
foreach corner $flow_corners {
  set latest 0.0
  set mids {}
  foreach pin $sinks {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} continue
    set cell [get_cells -of_objects $pin]
    set kind [expr {[string match fakeram* [get_property $cell ref_name]] ? "sram" : "register"}]
    lappend mids [list [expr {($early + $late) / 2}] [get_full_name $pin] $kind [get_full_name $cell]]
    set latest [expr {max($latest, $late)}]
  }
  set mids [lsort -real -index 0 $mids]
  set registers [lmap entry $mids { if {[lindex $entry 2] ne "register"} continue; lindex $entry 0 }]
  set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
  puts $out [format "%s insertion %.1f ps skew %.1f ps mean %.1f ps sinks %d" $corner $latest \
    [expr {[lindex $mids end 0] - [lindex $mids 0 0]}] $mean [llength $mids]]
  puts $out [format "  earliest %.1f ps %s (%s)" {*}[lrange [lindex $mids 0] 0 2]]
  puts $out [format "  latest %.1f ps %s (%s)" {*}[lrange [lindex $mids end] 0 2]]
  set worst {0.0 none}
  foreach entry $mids {
    if {[lindex $entry 2] eq "sram"} { puts $out [format "  sram %.1f ps %s" {*}[lrange $entry 0 1]] }
    if {[dict exists $port_registers [lindex $entry 3]] && abs([lindex $entry 0] - $mean) > [lindex $worst 0]} {
      set worst [list [expr {abs([lindex $entry 0] - $mean)}] [lindex $entry 1]]
    }
  }
  puts $out [format "  port registers %d, farthest %.1f ps from the mean, %s" [dict size $port_registers] {*}$worst]
}

set slews [lsort -real -index 0 [lmap pin $sinks { list [get_property $pin slew_max] [get_full_name $pin] }]]
puts $out [format "clock pin slew at most %.1f ps, %s" {*}[lindex $slews end]]
close $out
report_clock_skew >> $report.clock.txt
puts [exec grep -E "^(slow|fast|clock pin)|port registers" $report.clock.txt]
