# the clock taps, balanced by trunk cells added ahead of them; a group is every
# clk register behind one tap, a partition's taken at its clock pin plus the
# register latency of its view, and the top's as timed at the slow corner. Only
# cells of the trunk's own kind are added, so that every branch keeps the
# trunk's mix of wire and cell delay and a balance made at the slow corner holds
# at the others

set trunk_master $::env(CTS_ROOT_BUFFER)

# the tap behind a top register, through the tree and its clock gates
proc tap_of {inst} {
  while {![string match clk_t* [$inst getName]] || [string match clk_trunk_root [$inst getName]]} {
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set iterm [$inst findITerm $input]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getFirstOutput] eq "NULL"} { return "" }
    set inst [[[$iterm getNet] getFirstOutput] getInst]
  }
  $inst getName
}

# each group as its name, its tap, the time from the tap's input to the group's
# mean register arrival, and its number of top registers
proc tap_groups {latency} {
  set block [ord::get_db_block]
  set groups {}
  foreach index {0 1 2 3 4 5} {
    set tap clk_tap_u_subband$index
    set offset [expr {[mid_arrival [get_pins u_subband$index/clk] slow] - [mid_arrival [get_pins $tap/A] slow] + $latency}]
    lappend groups [list u_subband$index $tap $offset 0]
  }
  set by_tap {}
  foreach pin [all_registers -clock clk -clock_pins -edge_triggered] {
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {[[$inst getMaster] isBlock]} continue
    set tap [tap_of [[[[$inst findITerm CLK] getNet] getFirstOutput] getInst]]
    if {$tap eq ""} { error "no clock tap behind [$inst getName]" }
    dict lappend by_tap $tap [mid_arrival $pin slow]
  }
  dict for {tap arrivals} $by_tap {
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set name [string map {clk_tap_ "" clk_trunk_ ""} $tap]
    lappend groups [list $name $tap [expr {$mean - [mid_arrival [get_pins $tap/A] slow]}] [llength $arrivals]]
  }
  return $groups
}

proc group_arrival {group} {
  lassign $group name tap offset
  expr {[mid_arrival [get_pins $tap/A] slow] + $offset}
}

# one group to the aim, reported; returns the number of changes
proc bring_group {group aim parasitics report} {
  lassign $group name tap
  set before [group_arrival $group]
  set ::balance_group $group
  lassign [bring_to $name [list $tap/A] {group_arrival $::balance_group} $aim $parasitics] added removed
  puts $report [format "%-36s %8.1f ps, %2d stages (%d added, %d removed), %8.1f ps" $name \
    $before [llength [stage_chain [list $tap/A]]] $added $removed [group_arrival $group]]
  expr {$added + $removed}
}

proc weighted_mean {groups} {
  set sum 0.0
  set count 0
  foreach group $groups {
    set sum [expr {$sum + [lindex $group 3] * [group_arrival $group]}]
    incr count [lindex $group 3]
  }
  expr {$sum / $count}
}

# the stages added ahead of a set of load pins, nearest first
proc stage_chain {pins} {
  set chain {}
  lassign [split [lindex $pins 0] /] inst_name term_name
  set net [[[[ord::get_db_block] findInst $inst_name] findITerm $term_name] getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clkstg_* [[$driver getInst] getName]]} break
    lappend chain [[$driver getInst] getName]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $chain
}

# stages added ahead of the load pins, or taken from their chain, one at a time
# while the measure misses the aim by more than half a stage
proc bring_to {name pins measure aim parasitics} {
  set name [regsub -all {[^A-Za-z0-9_]+} $name _]
  set first [[ord::get_db_block] findInst [lindex [split [lindex $pins 0] /] 0]]
  lassign [$first getLocation] x y
  set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  set added 0
  set step 14.0
  while {$aim - [uplevel #0 $measure] > $step / 2} {
    set now [uplevel #0 $measure]
    insert_buffer -buffer_cell $::trunk_master -load_pins [get_pins $pins] -location $location \
      -buffer_name clkstg_${name}_ -net_name clknet_stg_${name}_
    uplevel #0 $parasitics
    set step [expr {max([uplevel #0 $measure] - $now, 1.0)}]
    incr added
  }
  set removed 0
  set step 14.0
  while {[uplevel #0 $measure] - $aim > $step / 2 && [llength [set chain [stage_chain $pins]]]} {
    set now [uplevel #0 $measure]
    remove_buffers [get_cells [lindex $chain 0]]
    uplevel #0 $parasitics
    set step [expr {max($now - [uplevel #0 $measure], 1.0)}]
    incr removed
  }
  list $added $removed
}

# the top's groups are brought to the latest of them, and the partitions to the
# latest partition; then the stem brings the top's mean to the partitions' mean,
# or the partitions' taps, each alike, bring theirs to the top's. Returns the
# number of stages added and removed
proc balance_taps {latency parasitics report_file} {
  set block [ord::get_db_block]
  set report [open $report_file w]
  set changes 0
  set groups [tap_groups $latency]
  set partitions [lsearch -all -inline -glob -index 0 $groups u_subband*]
  set top [lsearch -all -inline -not -glob -index 0 $groups u_subband*]

  unset_dont_touch [get_cells -quiet {clk_trunk_* clk_tap_* clkstg_*}]
  set hand_nets [get_nets -quiet {clk_t* clknet_stg_*}]
  if {[llength $hand_nets]} { unset_dont_touch $hand_nets }
  puts $report [format "partition latency %.1f ps at the slow corner" $latency]
  foreach members [list $top $partitions] {
    set aim [tcl::mathfunc::max {*}[lmap group $members { group_arrival $group }]]
    puts $report [format "aim %.1f ps" $aim]
    foreach group $members {
      incr changes [bring_group $group $aim $parasitics $report]
    }
  }

  set ::balance_top $top
  set top_mean [weighted_mean $top]
  set partition_mean [expr {[tcl::mathop::+ {*}[lmap group $partitions { group_arrival $group }]] / [llength $partitions]}]
  puts $report [format "top's mean %.1f ps, partitions' mean %.1f ps" $top_mean $partition_mean]
  lassign [bring_to stem {clk_trunk_west0/A clk_trunk_east0/A} {weighted_mean $::balance_top} $partition_mean $parasitics] \
    added removed
  incr changes [expr {$added + $removed}]
  puts $report [format "%-36s %8.1f ps, %2d stages (%d added, %d removed), %8.1f ps" stem $top_mean \
    [llength [stage_chain {clk_trunk_west0/A}]] $added $removed [weighted_mean $top]]
  set top_mean [weighted_mean $top]
  foreach group $partitions {
    incr changes [bring_group $group $top_mean $parasitics $report]
  }
  puts $report [format "top's mean %.1f ps" [weighted_mean $top]]
  close $report

  # the cells and nets made by hand are clock cells and nets, kept from the repair
  set_dont_touch [get_cells {clk_trunk_* clk_tap_* clkstg_*}]
  set hand_nets {}
  foreach net [$block getNets] {
    if {[string match clk_t* [$net getName]] || [string match clknet_stg_* [$net getName]]} {
      $net setSigType CLOCK
      lappend hand_nets [$net getName]
    }
  }
  set_dont_touch [get_nets $hand_nets]
  return $changes
}
