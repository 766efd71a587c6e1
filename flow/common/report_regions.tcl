# utilization of each placement region: every standard cell whose centre lies in
# the region counts, member or not, over the area of the rows in the region;
# regions over REGION_UTILIZATION_MAX are left in regions_over. Spare groups'
# own regions are counted apart

set block [ord::get_db_block]
proc um {value} { ord::dbu_to_microns $value }

set out [open $build/reports/5_place_regions_used.txt w]
puts $out [format "%-10s %9s %9s %9s %7s" region rows_um2 cells_um2 members used_%]
set regions_over {}
set spare_regions 0
foreach region [$block getRegions] {
  set name [$region getName]
  if {[string match $::env(SPARE_PREFIX)* $name]} {
    incr spare_regions
    continue
  }
  set boxes [$region getBoundaries]

  set row_area 0.0
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    foreach box $boxes {
      set dx [expr {min([$rbox xMax], [$box xMax]) - max([$rbox xMin], [$box xMin])}]
      set dy [expr {min([$rbox yMax], [$box yMax]) - max([$rbox yMin], [$box yMin])}]
      if {$dx > 0 && $dy > 0} { set row_area [expr {$row_area + [um $dx] * [um $dy]}] }
    }
  }

  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    set ibox [$inst getBBox]
    set x [expr {([$ibox xMin] + [$ibox xMax]) / 2}]
    set y [expr {([$ibox yMin] + [$ibox yMax]) / 2}]
    foreach box $boxes {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
        break
      }
    }
  }

  set used [expr {$row_area > 0 ? 100.0 * $cell_area / $row_area : 0}]
  puts $out [format "%-10s %9.1f %9.1f %9d %7.1f" $name $row_area $cell_area [llength [$region getRegionInsts]] $used]
  if {$row_area <= 0} {
    lappend regions_over "$name has no area"
  } elseif {$used > $::env(REGION_UTILIZATION_MAX)} {
    lappend regions_over [format "%s is %.1f%% full" $name $used]
  }
}
puts $out "spare groups in regions of their own: $spare_regions"
close $out
puts [exec cat $build/reports/5_place_regions_used.txt]
