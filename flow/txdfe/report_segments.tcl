# worst setup and hold slack of each segment of the bus plan, on a timed session
# of the top alone or of both levels flat; a partition pin is named as a
# -through point, so the same segment holds in both

source [file join [file dirname [info script]] segments.tcl]

proc worst {side from from_kind to to_kind} {
  set args [list -path_delay $side -group_path_count 1]
  lappend args [expr {$from_kind eq "pin" ? "-through" : "-from"}] $from
  lappend args [expr {$to_kind eq "pin" ? "-through" : "-to"}] $to
  set paths [find_timing_paths {*}$args]
  if {![llength $paths]} { return "-" }
  format %.1f [get_property [lindex $paths 0] slack]
}

set out [open $build/reports/${stage}_segments.txt w]
puts $out [format "%-6s %-26s %9s %9s" bus segment setup_ps hold_ps]
foreach {bus name from to} $segments {
  set from_objects [objects $from]
  set to_objects [objects $to]
  if {![llength $from_objects] || ![llength $to_objects]} {
    puts $out [format "%-6s %-26s %9s %9s" $bus $name "none" "none"]
    continue
  }
  set ends [list $from_objects [lindex $from 0] $to_objects [lindex $to 0]]
  puts $out [format "%-6s %-26s %9s %9s" $bus $name [worst max {*}$ends] [worst min {*}$ends]]
}
close $out
puts [exec cat $build/reports/${stage}_segments.txt]
