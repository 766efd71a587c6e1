# clock arrival across both levels at each corner: a partition's registers are
# taken at its clock pin's arrival plus the register latency of its timing view,
# the top's registers as timed; arrivals are the middle of early and late

proc mid_arrival {pin corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  set head "(clk ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "no clk arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}

# the middle of the view's early and late clock tree paths at the least slew
proc partition_latency {lib} {
  set in [open $lib]
  set text [read $in]
  close $in
  set paths {}
  foreach kind {min max} {
    set pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;[^)]*\)\s*\{\s*values\("([0-9.]+)}]
    if {![regexp $pattern $text -> value]} {
      error "$lib has no ${kind}_clock_tree_path"
    }
    lappend paths $value
  }
  expr {([lindex $paths 0] + [lindex $paths 1]) / 2}
}

set levels_block [ord::get_db_block]
set levels_out [open $build/reports/$stage.levels.txt w]
foreach corner $flow_corners lib [list $::env(PARTITION_LIB) $::env(PARTITION_FAST_LIB)] {
  set latency [partition_latency $lib]
  set means {}
  foreach index {0 1 2 3 4 5} {
    set pin [mid_arrival [get_pins u_subband$index/clk] $corner]
    puts $levels_out [format "%s u_subband%d pin %.1f ps, registers %.1f ps" $corner $index $pin [expr {$pin + $latency}]]
    lappend means [expr {$pin + $latency}]
  }
  set top {}
  foreach pin [all_registers -clock clk -clock_pins -edge_triggered] {
    if {[[[$levels_block findInst [get_full_name [get_cells -of_objects $pin]]] getMaster] isBlock]} continue
    lappend top [mid_arrival $pin $corner]
  }
  set top [lsort -real $top]
  set top_mean [expr {[tcl::mathop::+ {*}$top] / [llength $top]}]
  puts $levels_out [format "%s top registers %d, %.1f to %.1f ps, mean %.1f ps" $corner [llength $top] \
    [lindex $top 0] [lindex $top end] $top_mean]
  set all [concat $means [list $top_mean]]
  puts $levels_out [format "%s partition latency %.1f ps, spread of the means %.1f ps" $corner $latency \
    [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
}
close $levels_out
puts [exec cat $build/reports/$stage.levels.txt]
