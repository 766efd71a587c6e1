# a region keeps out every cell that is not its own, so the buffers and resized
# cells that repair leaves inside a region join it before legalization;
# otherwise they are pushed out to the nearest free rows, up to 100 um away. A
# spare group's own region takes no other cell

set joined 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getRegion] ne "NULL"} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach region [$block getRegions] {
    if {[string match $::env(SPARE_PREFIX)* [$region getName]]} continue
    set area [lindex [$region getBoundaries] 0]
    if {$x >= [$area xMin] && $x < [$area xMax] && $y >= [$area yMin] && $y < [$area yMax]} {
      $region addInst $inst
      incr joined
      break
    }
  }
}
puts "regions: $joined cells joined after repair"
