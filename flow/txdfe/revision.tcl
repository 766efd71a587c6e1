# revision tie pairs: each bit's tie-high and tie-low cells abut in the free row
# place nearest the load of the connected one, so that a metal change sets the
# bit with a short wire; both are fixed, since legalization would part them
source $::env(FLOW_LEVEL_DIR)/revision_pairs.tcl
set block [ord::get_db_block]
set pairs [revision_pairs $block]

# cells that legalization will not move, by row: taps, and the pairs as they
# are placed
set fixed {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} continue
  dict lappend fixed [[$inst getBBox] yMin] [$inst getBBox]
}

set out [open $build/reports/5_place_revision.txt w]
foreach bit [lsort -integer [dict keys $pairs]] {
  set high [dict get $pairs $bit high]
  set low [dict get $pairs $bit low]

  # the middle of the connected cell's loads
  set loads {}
  foreach inst [list $high $low] {
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal]} { lappend loads [$load getInst] }
      }
    }
  }
  if {![llength $loads]} { error "revision bit $bit drives nothing" }
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $loads {
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set target_x [expr {$sum_x / [llength $loads]}]
  set target_y [expr {$sum_y / [llength $loads]}]

  # the free stretch of a row nearest that middle, on the row's sites
  set width [expr {[[$high getMaster] getWidth] + [[$low getMaster] getWidth]}]
  set best ""
  set rows [lmap row [$block getRows] { list [expr {abs([[$row getBBox] yMin] - $target_y)}] $row }]
  foreach entry [lsort -real -index 0 $rows] {
    lassign $entry dy row
    if {$best ne "" && $dy >= [lindex $best 0]} break
    set box [$row getBBox]
    lassign [$row getOrigin] origin_x
    set site [[$row getSite] getWidth]
    set free [list [list [$box xMin] [$box xMax]]]
    foreach taken [expr {[dict exists $fixed [$box yMin]] ? [dict get $fixed [$box yMin]] : {}}] {
      set kept {}
      foreach stretch $free {
        lassign $stretch x0 x1
        if {[$taken xMax] <= $x0 || [$taken xMin] >= $x1} { lappend kept $stretch; continue }
        if {[$taken xMin] > $x0} { lappend kept [list $x0 [$taken xMin]] }
        if {[$taken xMax] < $x1} { lappend kept [list [$taken xMax] $x1] }
      }
      set free $kept
    }
    foreach stretch $free {
      lassign $stretch x0 x1
      set low_x [expr {$origin_x + int(ceil(($x0 - $origin_x) / double($site))) * $site}]
      set high_x [expr {$origin_x + int(floor(($x1 - $width - $origin_x) / double($site))) * $site}]
      if {$high_x < $low_x} continue
      set x [expr {$origin_x + round(($target_x - $width / 2.0 - $origin_x) / double($site)) * $site}]
      set x [expr {min(max($x, $low_x), $high_x)}]
      set distance [expr {abs($x + $width / 2.0 - $target_x) + $dy}]
      if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $x [$box yMin] [$row getOrient]] }
    }
  }
  if {$best eq ""} { error "no free row stretch for revision bit $bit" }
  lassign $best distance x y orient

  foreach inst [list $high $low] {
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
    dict lappend fixed $y [$inst getBBox]
    incr x [[$inst getMaster] getWidth]
  }
  puts $out [format "bit %d: %s and %s at %.3f %.3f, %.1f um from the middle of %d loads" $bit [$high getName] \
    [$low getName] [ord::dbu_to_microns [lindex [$high getLocation] 0]] [ord::dbu_to_microns $y] \
    [ord::dbu_to_microns [expr {round($distance)}]] [llength $loads]]
}
close $out
puts "revision pairs placed: [dict size $pairs]"
