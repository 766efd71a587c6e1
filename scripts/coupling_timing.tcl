# both levels flat in functional mode, as in scripts/flat_timing.tcl, for the
# coupling estimate. The run clock_nets lists each level's clock nets, and the
# other runs time setup at the slow corner or hold at the fast one from the SPEF
# files named

set out_dir $::env(COUPLING_DIR)
set run $::env(COUPLING_RUN)
file mkdir $out_dir/reports
foreach name {TOP_NETLIST PARTITION_NETLIST SDC SEGMENTS_SCRIPT} {
  if {![file exists $::env($name)]} { error "no $name file $::env($name)" }
}
if {$run ni {clock_nets setup_plain setup_estimate hold_plain hold_estimate}} { error "no run $run" }

foreach lib [lsort -unique [concat $::env(LIB_FILES) $::env(FAST_LIB_FILES) $::env(SRAM_LIB_FILES)]] { read_liberty $lib }
read_verilog $::env(PARTITION_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design $::env(DESIGN_TOP)
set partitions [lsort -dictionary [lmap cell [get_cells -filter "ref_name == $::env(PARTITION)"] { get_full_name $cell }]]
if {![llength $partitions]} { error "no instance of $::env(PARTITION) in $::env(DESIGN_TOP)" }
sta::set_thread_count $::env(COUPLING_THREADS)

# clock nets: every net that a pin of a clock's network drives, and the nets of
# the ports whose loads are on it, named in the level that owns them. The
# clocks' networks need no latency, so the constraints are read as before the
# tree was built
if {$run eq "clock_nets"} {
  read_sdc $::env(SDC)
  set nets {}
  foreach pin [get_pins -hierarchical -filter "direction == output" *] {
    if {[sta::is_clock $pin]} { dict set nets [get_full_name [get_nets -of_objects $pin]] 1 }
  }
  foreach port [get_ports *] {
    if {[sta::is_clock [sta::get_port_pin $port]]} { dict set nets [get_full_name [get_nets [get_full_name $port]]] 1 }
  }
  foreach instance $partitions {
    foreach pin [get_pins -quiet -filter "direction == input" $instance/*] {
      set inside [get_nets -quiet [get_full_name $pin]]
      if {[llength $inside] && 1 in [lmap load [get_pins -quiet -of_objects $inside] { sta::is_clock $load }]} {
        dict set nets [get_full_name $inside] 1
      }
    }
  }

  set top {}
  set own {}
  foreach net [dict keys $nets] {
    set instance [lindex [split $net /] 0]
    if {$instance in $partitions} {
      dict lappend own $instance [string range $net [string length $instance/] end]
    } else {
      lappend top $net
    }
  }
  set partition_nets [lsort -unique [concat {*}[dict values $own]]]
  foreach instance $partitions {
    if {![dict exists $own $instance] || [llength [dict get $own $instance]] != [llength $partition_nets]} {
      error "$instance has clock nets that another instance lacks"
    }
  }
  foreach {name list} [list top $top partition $partition_nets] {
    set out [open $out_dir/clock_nets_$name.txt.new w]
    puts $out [join [lsort $list] \n]
    close $out
    file rename -force $out_dir/clock_nets_$name.txt.new $out_dir/clock_nets_$name.txt
  }
  puts "clock nets: [llength $top] of the top, [llength $partition_nets] of each partition"
  exit
}

# one scene, whose parasitics are named, since both levels' files would
# otherwise replace each other's under their common file name
set side [lindex [split $run _] 0]
set delay [expr {$side eq "setup" ? "max" : "min"}]
set corner [expr {$side eq "setup" ? "slow" : "fast"}]
set libs [expr {$side eq "setup" ? $::env(LIB_FILES) : $::env(FAST_LIB_FILES)}]
foreach name {TOP_SPEF PARTITION_SPEF} {
  if {![file exists $::env($name)]} { error "no $name file $::env($name)" }
}
read_spef -name routed $::env(TOP_SPEF)
foreach instance $partitions { read_spef -name routed -path $instance $::env(PARTITION_SPEF) }
define_scene $corner -mode default -liberty [concat $libs $::env(SRAM_LIB_FILES)] -spef routed
with_output_to_variable annotation { report_parasitic_annotation -name routed }

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# the partition's own SRAM derate, which its constraints set and the top's do not
set srams [get_lib_cells -quiet {*/fakeram*}]
if {[llength $srams]} {
  set_timing_derate -early 0.90 -cell_delay $srams
  set_timing_derate -late 1.10 -cell_delay $srams
}

# clk and hclk are asynchronous, and every report would say so
suppress_msg 1010

set report [open $out_dir/$run.txt.new w]
puts $report [format "%s %s %s wns %.1f ps tns %.1f ps" $run $corner $side \
  [worst_slack -$delay -scene $corner] [total_negative_slack -$delay -scene $corner]]
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count kind]} {
    puts $report "$run [string map {{ } _} $kind] drivers $count"
  }
}

# bus segments of the plan, each from its launching to its capturing register,
# and the plan's own list, against which the reports are read
set build $out_dir
set stage $run
source $::env(SEGMENTS_SCRIPT)
set plan [open $out_dir/reports/plan.txt.$run w]
foreach {bus name from to} $segments { puts $plan "$bus $name" }
close $plan
file rename -force $out_dir/reports/plan.txt.$run $out_dir/reports/plan.txt

# the worst path of each segment, with its nets
set paths_file $out_dir/reports/${run}_paths.txt
close [open $paths_file w]
set bus_pins {}
set cell_segments {}
foreach {bus name from to} $segments {
  set from_objects [objects $from]
  set to_objects [objects $to]
  if {![llength $from_objects] || ![llength $to_objects]} continue
  set args [list -path_delay $delay -scenes $corner -fields {net cap slew} -digits 1]
  lappend args [expr {[lindex $from 0] eq "pin" ? "-through" : "-from"}] $from_objects
  lappend args [expr {[lindex $to 0] eq "pin" ? "-through" : "-to"}] $to_objects
  set out [open $paths_file a]
  puts $out "segment $bus $name"
  close $out
  report_checks {*}$args >> $paths_file

  # a path through the partition's own side of a bus pin, or from a segment's
  # first cells to its last, belongs to the buses
  foreach point [list $from $to] objects [list $from_objects $to_objects] {
    if {[lindex $point 0] ne "pin"} continue
    foreach pin $objects {
      foreach leaf [get_pins -quiet -of_objects [get_nets -quiet [get_full_name $pin]]] { dict set bus_pins [get_full_name $leaf] 1 }
    }
  }
  if {[lindex $from 0] eq "cell" && [lindex $to 0] eq "cell"} {
    lappend cell_segments [lmap cell $from_objects { get_full_name $cell }] [lmap cell $to_objects { get_full_name $cell }]
  }
}

proc on_bus {path_end} {
  global bus_pins cell_segments
  set start [get_full_name [[get_property $path_end startpoint] instance]]
  set end_pin [get_property $path_end endpoint]
  set end [expr {[$end_pin is_top_level_port] ? "" : [get_full_name [$end_pin instance]]}]
  foreach {from to} $cell_segments {
    if {$start in $from && $end in $to} { return 1 }
  }
  foreach point [get_property $path_end points] {
    if {[dict exists $bus_pins [get_full_name [get_property $point pin]]]} { return 1 }
  }
  return 0
}

# the worst path outside the buses, which is listed but not held to zero, and
# the worst with both ends in one partition, where it is among those examined
proc partition_of {pin} {
  global partitions
  set instance [lindex [split [get_full_name $pin] /] 0]
  expr {$instance in $partitions ? $instance : ""}
}

set outside {}
set inside {}
set examined 0
foreach path_end [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack] {
  incr examined
  if {[on_bus $path_end]} continue
  if {![llength $outside]} { set outside $path_end }
  set start [partition_of [get_property $path_end startpoint]]
  if {$start ne "" && $start eq [partition_of [get_property $path_end endpoint]]} { set inside $path_end; break }
}
if {![llength $outside]} { puts $report "FAIL: no path outside the buses among the $examined worst" }

# the next search frees these path ends, so their figures are taken first
set listed {}
foreach path_end [list $outside $inside] where {"outside buses" "outside buses, in a partition"} {
  if {![llength $path_end]} continue
  lappend listed $where [get_property $path_end slack] [get_full_name [get_property $path_end startpoint]] \
    [get_full_name [get_property $path_end endpoint]]
}
foreach {where slack start end} $listed {
  puts $report [format "%s %s %.1f ps from %s to %s" $run $where $slack $start $end]
  set out [open $paths_file a]
  puts $out $where
  close $out
  report_checks -path_delay $delay -scenes $corner -from $start -to $end -fields {net cap slew} -digits 1 >> $paths_file
}

# clock nets keep their coupling, so the latency must be the plain run's
sta::redirect_file_begin $out_dir/reports/${run}_latency.txt
report_clock_latency -scenes $corner -digits 1
sta::redirect_file_end

close $report
file rename -force $out_dir/$run.txt.new $out_dir/$run.txt
puts [exec cat $out_dir/$run.txt]
