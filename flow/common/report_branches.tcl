# hold by clock branch: the worst hold paths at each corner, sorted by whether
# the launching and the capturing register sit behind a clock gate
source flow/common/clock_branch.tcl
set block [ord::get_db_block]
set out [open $build/reports/$stage.branches.txt w]

proc branch_of {pin} {
  set cell [get_cells -of_objects $pin]
  if {![llength $cell]} { return port }
  set inst [[ord::get_db_block] findInst [get_full_name $cell]]
  if {$inst eq "NULL"} { return port }
  if {[[$inst getMaster] isBlock]} { return block }
  if {[string match $::env(SPARE_PREFIX)* [$inst getName]]} { return spare }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL"} { return [[$inst getMaster] getName] }
  return [expr {[behind_gate [$clock_pin getNet]] ? "gated" : "free"}]
}

foreach corner [expr {[info exists flow_corners] ? $flow_corners : {""}}] {
  set corner_option [expr {$corner eq "" ? {} : [list -corner $corner]}]
  array unset branch_worst
  array unset branch_count
  foreach path [find_timing_paths -path_delay min {*}$corner_option -group_path_count 5000 \
      -endpoint_path_count 1 -slack_max 50] {
    set kind "[branch_of [get_property $path startpoint]] to [branch_of [get_property $path endpoint]]"
    set slack [get_property $path slack]
    incr branch_count($kind)
    if {![info exists branch_worst($kind)] || $slack < $branch_worst($kind)} { set branch_worst($kind) $slack }
  }
  puts $out "corner [expr {$corner eq "" ? "all" : $corner}]: hold paths under 50 ps of slack"
  foreach kind [lsort [array names branch_worst]] {
    puts $out [format "  %-22s %6d paths, worst %7.1f ps" $kind $branch_count($kind) $branch_worst($kind)]
  }
}
close $out
