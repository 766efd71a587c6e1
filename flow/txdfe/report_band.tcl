# track use of the band after global routing: signal nets whose route guides
# cross each cut through the band, by layer, against the band's tracks; the cuts
# are the middle of each partition column, the edges of the two stations and the
# hub's entry

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
proc edge {name side} {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  ord::dbu_to_microns [$box $side]
}
proc region_edge {name side} {
  set box [lindex [[[ord::get_db_block] findRegion $name] getBoundaries] 0]
  ord::dbu_to_microns [$box $side]
}

set band_top [edge u_subband3 yMin]
set cuts [list \
  "column 0" [expr {([edge u_subband3 xMin] + [edge u_subband3 xMax]) / 2}] \
  "station a west" [expr {[region_edge station_a xMin] - 1.0}] \
  "station a east" [expr {[region_edge station_a xMax] + 1.0}] \
  "column 1" [expr {([edge u_subband4 xMin] + [edge u_subband4 xMax]) / 2}] \
  "station b west" [expr {[region_edge station_b xMin] - 1.0}] \
  "station b east" [expr {[region_edge station_b xMax] + 1.0}] \
  "column 2" [expr {([edge u_subband5 xMin] + [edge u_subband5 xMax]) / 2}] \
  "hub entry" [expr {[edge u_subband5 xMax] - 1.0}]]
set layers {M2 M4 M6}

set crossing {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set layer [[$guide getLayer] getName]
    if {$layer ni $layers || [ord::dbu_to_microns [$box yMax]] > $band_top + 0.01} continue
    foreach {name x} $cuts {
      set at [ord::microns_to_dbu $x]
      if {[$box xMin] < $at && [$box xMax] > $at} { dict incr crossing "$name,$layer" }
    }
  }
}

# tracks across the band height, before the router's layer adjustment
set tracks {}
foreach layer $layers {
  set pitch [ord::dbu_to_microns [[$tech findLayer $layer] getPitchY]]
  if {$pitch == 0} { set pitch [ord::dbu_to_microns [[$tech findLayer $layer] getPitch]] }
  dict set tracks $layer [expr {int($band_top / $pitch)}]
}

set out [open $build/reports/$stage.band.txt w]
puts $out [format "%-16s %8s %s" cut x_um [join [lmap layer $layers { format "%10s" "$layer/[dict get $tracks $layer]" }] ""]]
foreach {name x} $cuts {
  set row [format "%-16s %8.2f" $name $x]
  set used 0
  foreach layer $layers {
    set count [expr {[dict exists $crossing "$name,$layer"] ? [dict get $crossing "$name,$layer"] : 0}]
    append row [format "%10d" $count]
    if {$layer ne "M2"} { incr used $count }
  }
  set share [expr {100.0 * $used / ([dict get $tracks M4] + [dict get $tracks M6])}]
  puts $out [format "%s   M4 and M6 %.0f%%" $row $share]
}
close $out
puts [exec cat $build/reports/$stage.band.txt]
