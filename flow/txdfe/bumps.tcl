# supply sources for the static drop analysis: each rail's bumps on a square
# grid of BUMP_PITCH, the two rails offset by half a pitch in both directions,
# centred on the die; a bump is its pad footprint (BUMP_PAD square) on the M9
# straps of its rail beneath it, given as points along each such strap

set block [ord::get_db_block]
set pitch $::env(BUMP_PITCH)
set pad $::env(BUMP_PAD)
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die xMax]]
set height [ord::dbu_to_microns [$die yMax]]

# rail grids: columns and rows that fit with the offset rail, margins equal
set columns [expr {int(($width - $pad - $pitch / 2.0) / $pitch) + 1}]
set rows [expr {int(($height - $pad - $pitch / 2.0) / $pitch) + 1}]
set x0 [expr {($width - ($columns - 1) * $pitch - $pitch / 2.0) / 2}]
set y0 [expr {($height - ($rows - 1) * $pitch - $pitch / 2.0) / 2}]

proc m9_straps {net} {
  set found {}
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      lappend found [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]] \
        [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
    }
  }
  return $found
}

set out [open $build/reports/3_grid_sources.toml w]
puts $out "\[power\]"
foreach net {VDD VSS} offset {0.0 0.5} {
  set straps [m9_straps $net]
  set points {}
  set bumps 0
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      set x [expr {$x0 + ($column + $offset) * $pitch}]
      set y [expr {$y0 + ($row + $offset) * $pitch}]
      set covered 0
      foreach strap $straps {
        lassign $strap left right bottom top
        set middle [expr {($left + $right) / 2}]
        if {abs($middle - $x) > $pad / 2 || $y + $pad / 2 < $bottom || $y - $pad / 2 > $top} continue
        foreach step {-0.375 -0.125 0.125 0.375} {
          set at [expr {$y + $step * $pad}]
          if {$at >= $bottom && $at <= $top} { lappend points [format {["M9", %.3f, %.3f]} $middle $at] }
        }
        set covered 1
      }
      if {!$covered} { error [format "no M9 strap of %s under the bump at %.1f %.1f" $net $x $y] }
      incr bumps
    }
  }
  puts $out "# $bumps bumps, [llength $points] points"
  puts $out "sources.$net = \[\n  [join $points ",\n  "]\n\]"
  puts "bumps: $net $bumps bumps, [llength $points] source points"
}
close $out
