# channels between the partitions of a top-level DEF: every gap between two
# neighbouring partitions at most the specification's 10 um; the top's cells in
# a channel (clock taps, repair buffers) are counted but allowed, and spares
# apart from them
# environment: DEF_FILE, PARTITION, TECH_LEF, SC_LEF, MACRO_LEFS, SPARE_PREFIX

set channel_max 10.0

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEFS)] { read_lef $lef }
read_def $::env(DEF_FILE)

set block [ord::get_db_block]
proc um {value} { ord::dbu_to_microns $value }

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(PARTITION)} { lappend partitions $inst }
}
if {[llength $partitions] < 2} {
  puts "FAIL: [llength $partitions] instances of $::env(PARTITION) in $::env(DEF_FILE)"
  exit 1
}

proc box_of {inst} {
  set box [$inst getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# a channel is the gap between two partitions that face each other with no
# third partition in between
set failures 0
set channels {}
foreach a $partitions {
  foreach b [lrange $partitions [expr {[lsearch -exact $partitions $a] + 1}] end] {
    lassign [box_of $a] ax0 ay0 ax1 ay1
    lassign [box_of $b] bx0 by0 bx1 by1
    set x_overlap [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
    set y_overlap [expr {min($ay1, $by1) - max($ay0, $by0)}]
    if {$x_overlap > 0 && $y_overlap > 0} {
      puts "FAIL: [$a getName] overlaps [$b getName]"
      incr failures
      continue
    }
    if {$y_overlap > 0} {
      set gap [list [expr {min($ax1, $bx1)}] [expr {max($ay0, $by0)}] [expr {max($ax0, $bx0)}] [expr {min($ay1, $by1)}]]
      set direction north-south
    } elseif {$x_overlap > 0} {
      set gap [list [expr {max($ax0, $bx0)}] [expr {min($ay1, $by1)}] [expr {min($ax1, $bx1)}] [expr {max($ay0, $by0)}]]
      set direction east-west
    } else {
      continue
    }
    lassign $gap gx0 gy0 gx1 gy1
    set between 0
    foreach c $partitions {
      if {$c eq $a || $c eq $b} continue
      lassign [box_of $c] cx0 cy0 cx1 cy1
      if {$cx0 < $gx1 && $cx1 > $gx0 && $cy0 < $gy1 && $cy1 > $gy0} { set between 1 }
    }
    if {!$between} { lappend channels [list [$a getName] [$b getName] $direction $gap] }
  }
}

# cells that stand in a channel, spares apart
set cells {}
set spares {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced] || [$master getType] eq "CORE_WELLTAP"} continue
  set kind [expr {[string match $::env(SPARE_PREFIX)* [$inst getName]] ? "spares" : "cells"}]
  lassign [box_of $inst] ix0 iy0 ix1 iy1
  foreach channel $channels {
    lassign [lindex $channel 3] gx0 gy0 gx1 gy1
    if {$ix0 < $gx1 && $ix1 > $gx0 && $iy0 < $gy1 && $iy1 > $gy0} {
      dict lappend $kind [lrange $channel 0 1] [$inst getName]
    }
  }
}

set widths {}
foreach channel $channels {
  lassign $channel first second direction gap
  lassign $gap gx0 gy0 gx1 gy1
  set width [expr {$direction eq "north-south" ? [um [expr {$gx1 - $gx0}]] : [um [expr {$gy1 - $gy0}]]}]
  set length [expr {$direction eq "north-south" ? [um [expr {$gy1 - $gy0}]] : [um [expr {$gx1 - $gx0}]]}]
  set inside [expr {[dict exists $cells [list $first $second]] ? [llength [dict get $cells [list $first $second]]] : 0}]
  set spare [expr {[dict exists $spares [list $first $second]] ? [llength [dict get $spares [list $first $second]]] : 0}]
  lappend widths $width
  puts [format "%-12s %-12s %-11s width %7.3f um  length %8.3f um  cells %d  spares %d" $first $second $direction \
    $width $length $inside $spare]
  if {$width > $channel_max} {
    puts [format "FAIL: channel %s to %s is %.3f um wide, over %.1f um" $first $second $width $channel_max]
    incr failures
  }
}
foreach inst $partitions {
  set named 0
  foreach channel $channels { if {[$inst getName] in [lrange $channel 0 1]} { set named 1 } }
  if {!$named} {
    puts "FAIL: [$inst getName] faces no other partition across a channel"
    incr failures
  }
}

if {$failures} {
  puts "check_channels: $failures failures"
  exit 1
}
puts [format "check_channels: %d channels between %d partitions, widest %.3f um (limit %.1f um)" \
  [llength $channels] [llength $partitions] [tcl::mathfunc::max {*}$widths] $channel_max]
