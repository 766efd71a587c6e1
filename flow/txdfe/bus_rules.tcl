# the wires of the bus segments that the coupling estimate fails or nearly
# fails take one free track beside them on every layer, which leaves each a
# third or less of its coupling to a neighbour; the segments are named as in
# the bus plan, and their nets are found on the timing paths between the
# segment's two ends

set spaced_segments {
  sym   "station a to p1 p4"
  sym   "station a to station b"
  sym   "station b to p2 p5"
  cw    "hub to p2 p5"
  cw    "hub to station b"
  cw    "station b to p1 p4"
  tim   "hub to station b"
  tim   "station b to station a"
  smp   "station a to station b"
  smp   "station b to hub, p0 p3"
  smp   "p2 p5 to hub"
  sts   "station b to hub"
  sts   "p2 p5 to hub"
}

source $::env(FLOW_LEVEL_DIR)/segments.tcl

# one free track on the layers of the long runs, the layer's pitch added to its
# spacing; M2 and M3 keep their spacing for the pins in the stations
set tech [ord::get_db_tech]
set spacing {}
set width {}
foreach name $::env(BUS_RULE_LAYERS) {
  set layer [$tech findLayer $name]
  lappend spacing $name [ord::dbu_to_microns [expr {[$layer getPitch] + [$layer getSpacing]}]]
  lappend width $name [ord::dbu_to_microns [$layer getWidth]]
}
create_ndr -name bus_spacing -width $width -spacing $spacing

# half the perimeter of a net's pins, in um
proc net_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} { lassign [[$iterm getInst] getLocation] x y }
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] < 2} { return 0.0 }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  ord::dbu_to_microns [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
}

# every signal net on the worst path into each end of a segment
set spaced {}
foreach {bus name from to} $segments {
  set wanted 0
  foreach {spaced_bus spaced_name} $spaced_segments {
    if {$spaced_bus eq $bus && $spaced_name eq $name} { set wanted 1 }
  }
  if {!$wanted} continue
  set args [list -path_delay max -group_path_count 10000 -endpoint_path_count 1]
  lappend args [expr {[lindex $from 0] eq "pin" ? "-through" : "-from"}] [objects $from]
  lappend args [expr {[lindex $to 0] eq "pin" ? "-through" : "-to"}] [objects $to]
  set count 0
  foreach path [find_timing_paths {*}$args] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      foreach net [get_nets -quiet -of_objects $pin] {
        set db_net [[ord::get_db_block] findNet [get_full_name $net]]
        if {$db_net eq "NULL" || [$db_net getSigType] ne "SIGNAL" || [dict exists $spaced [$db_net getName]]} continue
        if {[net_span $db_net] < $::env(BUS_RULE_MIN_SPAN)} continue
        dict set spaced [$db_net getName] $bus
        incr count
      }
    }
  }
  if {!$count} { error "bus rules: no net found on segment $bus $name" }
  puts [format "bus rules: %-6s %-26s %4d nets" $bus $name $count]
}
dict for {net bus} $spaced { assign_ndr -ndr bus_spacing -net $net }
puts "bus rules: [dict size $spaced] nets take one free track beside them"
