# flat timing of the top and its partitions in one mode, in sta: both levels'
# final netlists linked, each level's SPEF at the slow and the fast corner;
# writes FLAT_DIR/MODE.timing.txt, with a line FAIL: for every miss, and in
# functional mode the bus segments and the clock across both levels in
# FLAT_DIR/MODE.clock.txt, which the make target holds to its limits
# environment: FLAT_DIR, MODE, SDC, DESIGN_TOP, PARTITION, TOP_NETLIST, TOP_SPEF,
# PARTITION_NETLIST, PARTITION_SPEF, LIB_FILES, FAST_LIB_FILES, SRAM_LIB_FILES,
# SEGMENTS_SCRIPT

set out_dir $::env(FLAT_DIR)
file mkdir $out_dir/reports
proc fail {report text} {
  puts $report "FAIL: $text"
}

foreach name {TOP_NETLIST TOP_SPEF PARTITION_NETLIST PARTITION_SPEF SEGMENTS_SCRIPT} {
  if {![file exists $::env($name)]} { error "no $name file $::env($name)" }
}
set mode $::env(MODE)
set sdc $::env(SDC)
if {![file exists $sdc]} { error "no constraints $sdc for mode $mode" }
file delete $out_dir/$mode.timing.txt

# the kit's cells at each corner, and the SRAMs' one typical view at both
set corners {slow fast}
foreach lib [lsort -unique [concat $::env(LIB_FILES) $::env(FAST_LIB_FILES) $::env(SRAM_LIB_FILES)]] { read_liberty $lib }

# both netlists, the partition's module standing in for its timing view
read_verilog $::env(PARTITION_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design $::env(DESIGN_TOP)
set partitions [lsort -dictionary [lmap cell [get_cells -filter "ref_name == $::env(PARTITION)"] { get_full_name $cell }]]
if {![llength $partitions]} { error "no instance of $::env(PARTITION) in $::env(DESIGN_TOP)" }

# one set of parasitics serves both corners, as in the flow; it is named, since
# a SPEF read without a name takes its file's name and replaces the parasitics
# read before under that name, and both levels' files are 10_final.spef
read_spef -name routed $::env(TOP_SPEF)
foreach instance $partitions { read_spef -name routed -path $instance $::env(PARTITION_SPEF) }
foreach corner $corners libs [list $::env(LIB_FILES) $::env(FAST_LIB_FILES)] {
  define_scene $corner -mode default -liberty [concat $libs $::env(SRAM_LIB_FILES)] -spef routed
}
report_parasitic_annotation -name routed

# port budgets count from the mean arrival of the built trees of both levels
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# mid (between early and late) and late arrival of the rising edge of clk at a
# pin in one scene, in ps, from the pin's clock paths; a path's tag starts with
# its index, scene, side, clock and clock edge
proc clock_arrival {pin scene} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) \S+ clk \^ \(clock prop\)} [$path tag] -> path_scene] && $path_scene eq $scene} {
        dict set times $side [expr {[$path arrival] * 1e12}]
      }
    }
    $paths finish
  }
  if {![dict exists $times min] || ![dict exists $times max]} { return {} }
  list [expr {([dict get $times min] + [dict get $times max]) / 2}] [dict get $times max]
}

set timing [open $out_dir/$mode.timing.txt.new w]
set clock_report [open $out_dir/$mode.clock.txt.new w]

# the partition's own SRAM derate, which its constraints set and the top's do not
set srams [get_lib_cells -quiet {*/fakeram*}]
if {[llength $srams]} {
  set_timing_derate -early 0.90 -cell_delay $srams
  set_timing_derate -late 1.10 -cell_delay $srams
}

foreach corner $corners {
  set setup [worst_slack -max -scene $corner]
  set hold [worst_slack -min -scene $corner]
  puts $timing [format "%s %s setup wns %.1f ps tns %.1f ps hold wns %.1f ps tns %.1f ps" $mode $corner \
    $setup [total_negative_slack -max -scene $corner] $hold [total_negative_slack -min -scene $corner]]
  if {$setup < 0} { fail $timing [format "%s %s setup slack %.1f ps" $mode $corner $setup] }
  if {$hold < 0} { fail $timing [format "%s %s hold slack %.1f ps" $mode $corner $hold] }
  set paths $out_dir/reports/${mode}_$corner
  report_checks -path_delay max -scenes $corner -group_path_count 5 -digits 1 > $paths.setup.txt
  report_checks -path_delay min -scenes $corner -group_path_count 5 -digits 1 > $paths.hold.txt
}

# bus segments of the plan, worst of both corners
if {$mode eq "func"} {
  set build $out_dir
  set stage flat
  source $::env(SEGMENTS_SCRIPT)
  set in [open $out_dir/reports/flat_segments.txt]
  foreach line [lrange [split [string trim [read $in]] \n] 1 end] {
    if {![regexp {^\S+\s+.*\s+(\S+)\s+(\S+)$} $line -> setup_slack hold_slack] ||
        ![string is double -strict $setup_slack] || ![string is double -strict $hold_slack]} {
      fail $timing "segment without slack: $line"
    } elseif {$setup_slack < 0 || $hold_slack < 0} {
      fail $timing "segment misses: $line"
    }
  }
  close $in

  # spare registers and gates of both levels hang their clock pins on their
  # groups' tie cells, so no clock reaches them
  set spare_pins [get_pins -hierarchical -quiet "$::env(SPARE_PREFIX)*/CLK"]
  set clocked [lmap pin $spare_pins { if {![llength [clock_arrival $pin slow]]} continue; get_full_name $pin }]
  if {[llength $clocked]} { fail $clock_report "[llength $clocked] spare clock pins see clk, such as [lindex $clocked 0]" }

  # clk from its port to every register and SRAM clock pin of both levels:
  # insertion is the latest late arrival, skew the spread of the mid arrivals
  set sinks [all_registers -clock clk -clock_pins -edge_triggered]
  foreach corner $corners {
    set mids {}
    set latest {0.0 none}
    set missing 0
    foreach pin $sinks {
      set arrival [clock_arrival $pin $corner]
      if {![llength $arrival]} { incr missing; continue }
      lassign $arrival mid late
      set name [get_full_name $pin]
      lappend mids [list $mid $name]
      if {$late > [lindex $latest 0]} { set latest [list $late $name] }
    }
    if {$missing} { fail $clock_report "$corner: $missing clock pins of clk have no arrival" }
    set mids [lsort -real -index 0 $mids]
    set skew [expr {[lindex $mids end 0] - [lindex $mids 0 0]}]
    puts $clock_report [format "%s insertion %.1f ps skew %.1f ps sinks %d" $corner [lindex $latest 0] $skew [llength $mids]]
    puts $clock_report [format "  latest late %.1f ps %s" {*}$latest]
    puts $clock_report [format "  earliest mid %.1f ps %s" {*}[lindex $mids 0]]
    puts $clock_report [format "  latest mid %.1f ps %s" {*}[lindex $mids end]]
    set top_mids [lmap entry $mids { if {[lsearch -glob $partitions [lindex [split [lindex $entry 1] /] 0]] >= 0} continue; lindex $entry 0 }]
    foreach instance $partitions {
      set own [lmap entry $mids { if {![string match $instance/* [lindex $entry 1]]} continue; lindex $entry 0 }]
      puts $clock_report [format "  %s %d sinks, %.1f to %.1f ps" $instance [llength $own] \
        [tcl::mathfunc::min {*}$own] [tcl::mathfunc::max {*}$own]]
    }
    puts $clock_report [format "  top %d sinks, %.1f to %.1f ps" [llength $top_mids] \
      [tcl::mathfunc::min {*}$top_mids] [tcl::mathfunc::max {*}$top_mids]]
  }
  puts $clock_report "spare clock pins [llength $spare_pins], [llength $clocked] on clk"
}

close $timing
close $clock_report

# the reports stand only once every step has run
file rename -force $out_dir/$mode.timing.txt.new $out_dir/$mode.timing.txt
file rename -force $out_dir/$mode.clock.txt.new $out_dir/$mode.clock.txt
puts [exec cat $out_dir/$mode.timing.txt $out_dir/$mode.clock.txt]
