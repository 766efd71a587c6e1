# counts for scripts/flow_gate; sourced last, because it reads the constraints
# of every mode again
set report $build/reports/$stage
set block [ord::get_db_block]
set out [open $report.gate.txt w]

# each query in the constraints is tried pattern by pattern while they are read
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
set unmatched {}
foreach query $queries {
  rename ::$query ::flow_$query
  proc ::$query {args} [string map [list QUERY $query] {
    if {[llength $args] == 1} {
      foreach pattern [lindex $args 0] {
        if {![llength [flow_QUERY -quiet $pattern]]} { lappend ::unmatched "$::sdc: QUERY $pattern" }
      }
    } elseif {![llength [flow_QUERY -quiet {*}$args]]} {
      lappend ::unmatched "$::sdc: QUERY $args"
    }
    return [flow_QUERY -quiet {*}$args]
  }]
}
foreach sdc [list $::env(SCAN_SDC_FILE) $::env(SDC_FILE)] { source $sdc }
foreach query $queries {
  rename ::$query {}
  rename ::flow_$query ::$query
}
puts $out "unmatched_names [llength $unmatched]"
foreach entry $unmatched { puts $out "  $entry" }

# the functional constraints are the last read; the listing's lines that name a
# pin or a port are the endpoints, and those that a maximum delay times are not
# counted (a partition's reset pin, whose check in the partition's view is a
# setup check fed by an unclocked port)
check_setup -unconstrained_endpoints -verbose > $report.unconstrained.txt
set in [open $report.unconstrained.txt]
set endpoints {}
set unread {}
foreach line [split [read $in] \n] {
  set name [string trim $line]
  set objects [concat [get_pins -quiet $name] [get_ports -quiet $name]]
  if {$name eq "" || ![llength $objects]} continue
  set slack [get_property [lindex $objects 0] slack_max]
  if {[string is double -strict $slack] && abs($slack) <= 1e6} continue

  # an input that drives nothing once the repair has taken its buffer away is an
  # unread input, which the sign-off's structure check judges
  set bterm [$block findBTerm $name]
  if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT" &&
      ([$bterm getNet] eq "NULL" || ![llength [[$bterm getNet] getITerms]])} {
    lappend unread $name
  } else {
    lappend endpoints $name
  }
}
close $in
puts $out "unconstrained_endpoints [llength $endpoints]"
foreach name $endpoints { puts $out "  $name" }
puts $out "unread_inputs [llength $unread]"
foreach name $unread { puts $out "  $name" }

# macros
set die [$block getDieArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
if {$grid <= 0} { set grid 1 }
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set outside {}
set off_grid {}
set overlaps {}
foreach macro $macros {
  set box [$macro getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend outside [$macro getName]
  }
  lassign [$macro getLocation] x y
  if {$x % $grid || $y % $grid} { lappend off_grid [$macro getName] }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend overlaps "[[lindex $macros $i] getName] [[lindex $macros $j] getName]"
    }
  }
}
puts $out "macros [llength $macros]"
puts $out "macros_outside_die [llength $outside]"
foreach name $outside { puts $out "  $name" }
puts $out "macros_off_grid [llength $off_grid]"
foreach name $off_grid { puts $out "  $name" }
puts $out "macro_overlaps [llength $overlaps]"
foreach pair $overlaps { puts $out "  $pair" }

# supply pins
set supply_pins 0
set open_pins {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} continue
    incr supply_pins
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
puts $out "supply_pins $supply_pins"
puts $out "unconnected_supply_pins [llength $open_pins]"
foreach name [lrange $open_pins 0 19] { puts $out "  $name" }
close $out
puts [exec grep -v "^  " $report.gate.txt]
