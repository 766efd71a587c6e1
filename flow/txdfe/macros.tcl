# six partitions in two rows of three, all R0, west to east: u_subband0 to 2 in
# the north row, flush with the north edge, and u_subband3 to 5 in the south row,
# on the band

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(PARTITION)} { lappend partitions [$inst getName] }
}
set partitions [lsort -dictionary $partitions]
set expected [lmap index {0 1 2 3 4 5} { string cat u_subband $index }]
if {$partitions ne $expected} { error "expected partitions $expected, found $partitions" }

set master [[$block findInst u_subband0] getMaster]
set width [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]
set die [$block getDieArea]
set die_right [ord::dbu_to_microns [$die xMax]]
set die_top [ord::dbu_to_microns [$die yMax]]

# column pitch on a 0.432 um grid, a multiple of the site width and of the M5
# pitch, so that every partition pin lies on one of the top's M5 tracks
set grid 0.432
set column_pitch [expr {floor(($width + $::env(PARTITION_CHANNEL)) / $grid + 1e-6) * $grid}]
set south_y $::env(BAND_HEIGHT)
set north_y [expr {$die_top - $height}]

# channels and the hub against the plan
set column_channel [expr {$column_pitch - $width}]
set row_channel [expr {$north_y - $south_y - $height}]
set hub_left [expr {$die_right - $::env(HUB_WIDTH)}]
set east_channel [expr {$hub_left - 2 * $column_pitch - $width}]
foreach {name value} [list "column channel" $column_channel "row channel" $row_channel "hub channel" $east_channel] {
  if {$value <= 0 || $value > $::env(PARTITION_CHANNEL) + 1e-6} {
    error [format "%s of %.3f um is outside 0 to %s um" $name $value $::env(PARTITION_CHANNEL)]
  }
}

# set directly, because the west column and the north row reach past the core to
# the die edge, where place_macro refuses them
foreach index {0 1 2 3 4 5} {
  set inst [$block findInst u_subband$index]
  set x [expr {($index % 3) * $column_pitch}]
  set y [expr {$index < 3 ? $north_y : $south_y}]
  $inst setOrient R0
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
}

set out [open $build/reports/2_floorplan_partitions.txt w]
puts $out [format "die %.3f x %.3f um, partition %.3f x %.3f um" $die_right $die_top $width $height]
puts $out [format "band %.3f um, hub %.3f um from x %.3f" $south_y $::env(HUB_WIDTH) $hub_left]
puts $out [format "channels: columns %.3f um, rows %.3f um, hub %.3f um" $column_channel $row_channel $east_channel]
foreach index {0 1 2 3 4 5} {
  set box [[$block findInst u_subband$index] getBBox]
  puts $out [format "u_subband%d at %.3f %.3f" $index [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}
close $out
