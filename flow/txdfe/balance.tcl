# the clock taps, balanced by chains of delay buffers ahead of them; a group is
# every clk register behind one tap, a partition's taken at its clock pin plus
# the register latency of its view, and the top's as timed at the slow corner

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

# buffers added ahead of a group's tap, or taken from its chain, one at a time
# while the group misses the aim by more than half a buffer's delay; the first
# buffer, which drives the tap, takes about 40 ps and a later one about 18 ps
proc bring_to {group aim parasitics} {
  lassign $group name tap
  lassign [[[ord::get_db_block] findInst $tap] getLocation] x y
  set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  set added 0
  set step 40.0
  while {$aim - [group_arrival $group] > $step / 2} {
    set now [group_arrival $group]
    insert_buffer -buffer_cell $::env(CTS_DELAY_BUFFER) -load_pins [get_pins $tap/A] -location $location \
      -buffer_name clkdly_${name}_ -net_name clknet_dly_${name}_
    uplevel #0 $parasitics
    set step [expr {max([group_arrival $group] - $now, 1.0)}]
    incr added
  }
  set removed 0
  set step 18.0
  while {[group_arrival $group] - $aim > $step / 2 && [llength [set chain [delay_chain $tap]]]} {
    set now [group_arrival $group]
    remove_buffers [get_cells [lindex $chain end]]
    uplevel #0 $parasitics
    set step [expr {max($now - [group_arrival $group], 1.0)}]
    incr removed
  }
  list $added $removed
}

# the delay buffers ahead of a tap, nearest first
proc delay_chain {tap} {
  set chain {}
  set inst [[ord::get_db_block] findInst $tap]
  while {1} {
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match clkdly_* [[$driver getInst] getName]]} break
    set inst [$driver getInst]
    lappend chain [$inst getName]
  }
  return $chain
}

# every group is brought to the aim, the latest group that has no chain. The
# registers behind a clock gate are left later and set no aim, since their tree
# starts behind the gate (55 ps after the rest of the hub), and every other group
# waiting for them took the partitions' registers past 650 ps. The top's port
# budgets count from the mean arrival of its own registers, which the clock
# gate's registers draw late, so a second pass brings the top's other groups to
# that mean; the west end's port registers missed it by 42 ps in the sign-off
# without it. Returns the number of buffers added and removed
proc balance_taps {latency parasitics report_file} {
  set block [ord::get_db_block]
  set groups [tap_groups $latency]
  set free {}
  foreach group $groups {
    if {![string match gate* [lindex $group 0]] && ![llength [delay_chain [lindex $group 1]]]} {
      lappend free [group_arrival $group]
    }
  }
  if {![llength $free]} { error "every clock tap has a delay chain, so none sets the aim" }
  set aim [tcl::mathfunc::max {*}$free]

  unset_dont_touch [get_cells -quiet {clk_trunk_* clk_tap_* clkdly_*}]
  set hand_nets [get_nets -quiet {clk_t* clknet_dly_*}]
  if {[llength $hand_nets]} { unset_dont_touch $hand_nets }
  set report [open $report_file w]
  puts $report [format "aim %.1f ps at the slow corner, partition latency %.1f ps" $aim $latency]
  set changes 0
  foreach group $groups {
    set before [group_arrival $group]
    lassign [bring_to $group $aim $parasitics] added removed
    incr changes [expr {$added + $removed}]
    puts $report [format "%-12s %8.1f ps, %2d delay buffers (%d added, %d removed), %8.1f ps" [lindex $group 0] \
      $before [llength [delay_chain [lindex $group 1]]] $added $removed [group_arrival $group]]
  }

  set sum 0.0
  set count 0
  foreach group $groups {
    set sum [expr {$sum + [lindex $group 3] * [group_arrival $group]}]
    incr count [lindex $group 3]
  }
  set top_mean [expr {$sum / $count}]
  puts $report [format "top registers' mean %.1f ps" $top_mean]
  foreach group $groups {
    if {![lindex $group 3] || [string match gate* [lindex $group 0]]} continue
    set before [group_arrival $group]
    lassign [bring_to $group $top_mean $parasitics] added removed
    incr changes [expr {$added + $removed}]
    puts $report [format "%-12s %8.1f ps, %2d delay buffers (%d added, %d removed), %8.1f ps" [lindex $group 0] \
      $before [llength [delay_chain [lindex $group 1]]] $added $removed [group_arrival $group]]
  }
  close $report

  # the cells and nets made by hand are clock cells and nets, kept from the repair
  set_dont_touch [get_cells {clk_trunk_* clk_tap_* clkdly_*}]
  set hand_nets {}
  foreach net [$block getNets] {
    if {[string match clk_t* [$net getName]] || [string match clknet_dly_* [$net getName]]} {
      $net setSigType CLOCK
      lappend hand_nets [$net getName]
    }
  }
  set_dont_touch [get_nets $hand_nets]
  return $changes
}
