# spare groups, one to each tile of about SPARE_PITCH um with enough rows; they
# come after the scan stitch, so that no spare joins a chain
source flow/common/spare_cells.tcl
set block [ord::get_db_block]
set prefix $::env(SPARE_PREFIX)

# the group's masters in the order in which they stand
set group_masters {}
set group_width 0
foreach entry $::env(SPARE_GROUP) {
  lassign [split $entry :] name count
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} { error "spare master $name is not in the libraries" }
  lappend group_masters $master $count
  incr group_width [expr {$count * [$master getWidth]}]
}

# free row spans: x0 x1 y0 y1, origin, site width and orientation of each row
set spans {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lassign [$row getOrigin] origin_x
  lappend spans [list [$box xMin] [$box xMax] [$box yMin] [$box yMax] $origin_x [[$row getSite] getWidth] [$row getOrient]]
}

# taken out of the spans: placement blockages, and the plain channels between
# partitions, which carry the top's wires, taps and repair buffers but no unit's
# logic
set cuts {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend cuts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set partitions {}
if {[info exists ::env(PARTITION)]} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(PARTITION)} { lappend partitions [$inst getBBox] }
  }
}
foreach a $partitions {
  foreach b $partitions {
    if {[$a yMax] > [$b yMin] && [$b yMax] > [$a yMin] && [$a xMax] <= [$b xMin]} {
      set gap [list [$a xMax] [expr {max([$a yMin], [$b yMin])}] [$b xMin] [expr {min([$a yMax], [$b yMax])}]]
      set width [expr {[$b xMin] - [$a xMax]}]
    } elseif {[$a xMax] > [$b xMin] && [$b xMax] > [$a xMin] && [$a yMax] <= [$b yMin]} {
      set gap [list [expr {max([$a xMin], [$b xMin])}] [$a yMax] [expr {min([$a xMax], [$b xMax])}] [$b yMin]]
      set width [expr {[$b yMin] - [$a yMax]}]
    } else {
      continue
    }
    if {[ord::dbu_to_microns $width] <= $::env(PARTITION_CHANNEL)} { lappend cuts $gap }
  }
}
foreach cut $cuts {
  lassign $cut cut_x0 cut_y0 cut_x1 cut_y1
  set kept {}
  foreach span $spans {
    lassign $span x0 x1 y0 y1
    if {$y1 <= $cut_y0 || $y0 >= $cut_y1 || $x1 <= $cut_x0 || $x0 >= $cut_x1} {
      lappend kept $span
      continue
    }
    if {$x0 < $cut_x0} { lappend kept [lreplace $span 1 1 $cut_x0] }
    if {$x1 > $cut_x1} { lappend kept [lreplace $span 0 0 $cut_x1] }
  }
  set spans $kept
}

# tiles: the core cut into the whole number of tiles nearest the pitch
set core [$block getCoreArea]
set columns [expr {max(1, round([ord::dbu_to_microns [$core dx]] / $::env(SPARE_PITCH)))}]
set tile_rows [expr {max(1, round([ord::dbu_to_microns [$core dy]] / $::env(SPARE_PITCH)))}]
set tile_width [expr {double([$core dx]) / $columns}]
set tile_height [expr {double([$core dy]) / $tile_rows}]

# a tile whose rows cover less than a quarter of it, beside a macro or in a
# channel's end, is left to its neighbours' groups
set sites {}
for {set j 0} {$j < $tile_rows} {incr j} {
  for {set i 0} {$i < $columns} {incr i} {
    set tx0 [expr {[$core xMin] + $i * $tile_width}]
    set ty0 [expr {[$core yMin] + $j * $tile_height}]
    set tx1 [expr {$tx0 + $tile_width}]
    set ty1 [expr {$ty0 + $tile_height}]

    set pieces {}
    set area 0.0
    set sum_x 0.0
    set sum_y 0.0
    foreach span $spans {
      lassign $span x0 x1 y0 y1
      set middle_y [expr {($y0 + $y1) / 2.0}]
      if {$middle_y < $ty0 || $middle_y >= $ty1} continue
      set px0 [expr {max($x0, $tx0)}]
      set px1 [expr {min($x1, $tx1)}]
      if {$px1 <= $px0} continue
      set piece_area [expr {($px1 - $px0) * ($y1 - $y0)}]
      set area [expr {$area + $piece_area}]
      set sum_x [expr {$sum_x + $piece_area * ($px0 + $px1) / 2.0}]
      set sum_y [expr {$sum_y + $piece_area * $middle_y}]
      lappend pieces [list $px0 $px1 $span]
    }
    if {$area < $tile_width * $tile_height / 4.0} continue
    set centre_x [expr {$sum_x / $area}]
    set centre_y [expr {$sum_y / $area}]

    # the place in the tile's spans nearest that middle where the group fits, on
    # the row's sites
    set best ""
    foreach piece $pieces {
      lassign $piece px0 px1 span
      lassign $span x0 x1 y0 y1 origin site orient
      set low [expr {$origin + int(ceil(($px0 - $origin) / double($site))) * $site}]
      set high [expr {$origin + int(floor(($px1 - $group_width - $origin) / double($site))) * $site}]
      if {$high < $low} continue
      set x [expr {$origin + round(($centre_x - $group_width / 2.0 - $origin) / double($site)) * $site}]
      set x [expr {min(max($x, $low), $high)}]
      set distance [expr {abs($x + $group_width / 2.0 - $centre_x) + abs(($y0 + $y1) / 2.0 - $centre_y)}]
      if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $x $y0 $orient] }
    }
    if {$best ne ""} { lappend sites [lrange $best 1 end] }
  }
}
if {![llength $sites]} { error "no tile of $::env(SPARE_PITCH) um holds a spare group" }

# NAND inputs are held high and all others low, the value at which an input
# leaves the gate to the others, so that an ECO can take a NAND2 or a NOR2 as
# an inverter by moving one input. Registers and clock gates stay free of
# dont_touch, since the tree builder stops on a dont_touch register
set index 0
set placed {}
foreach site $sites {
  lassign $site x y orient
  set x_start $x
  set name ${prefix}g$index
  set high [odb::dbNet_create $block ${name}_high]
  set low [odb::dbNet_create $block ${name}_low]
  set cells {}
  foreach {master count} $group_masters {
    set kind [string tolower [regsub {x[0-9p]+_.*$} [$master getName] ""]]
    for {set copy 0} {$copy < $count} {incr copy} {
      set inst [odb::dbInst_create $block $master [expr {$count > 1 ? "${name}_${kind}_$copy" : "${name}_$kind"}]]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr x [$master getWidth]
      lappend cells $inst
    }
  }
  foreach inst $cells {
    set master [$inst getMaster]
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      if {[$iterm isOutputSignal]} {
        switch [$master getType] {
          CORE_TIEHIGH { $iterm connect $high }
          CORE_TIELOW { $iterm connect $low }
        }
      } else {
        $iterm connect [expr {[string match NAND* [$master getName]] ? $high : $low}]
      }
    }
    set clocked 0
    foreach mterm [$master getMTerms] { if {[$mterm getSigType] eq "CLOCK"} { set clocked 1 } }
    if {!$clocked} { $inst setDoNotTouch 1 }
  }
  $high setDoNotTouch 1
  $low setDoNotTouch 1
  lappend placed $name $x_start $y $group_width
  incr index
}

# a level's groups of spare bus repeaters
if {[info exists ::env(SPARE_BUS_GROUP)]} { source $::env(FLOW_LEVEL_DIR)/bus_spares.tcl }
global_connect

# at a level with placement regions the tree builder keeps its buffers in their
# registers' region only while every register stands in one, and pushed the top's
# gated trees out of the hub once the band's spare registers stood in none. A
# group joins the region around its middle, or else gets one of its own, three
# rows high, which also keeps it together
set regions [$block getRegions]
if {[llength $regions]} {
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set margin [ord::microns_to_dbu 0.5]
  foreach {name x y width} $placed {
    set middle_x [expr {$x + $width / 2}]
    set middle_y [expr {$y + $row_height / 2}]
    set home NULL
    foreach region $regions {
      foreach box [$region getBoundaries] {
        if {$middle_x >= [$box xMin] && $middle_x < [$box xMax] && $middle_y >= [$box yMin] && $middle_y < [$box yMax]} {
          set home $region
        }
      }
    }
    if {$home eq "NULL"} {
      set home [odb::dbRegion_create $block $name]
      odb::dbBox_create $home [expr {max($x - $margin, [$core xMin])}] [expr {max($y - $row_height, [$core yMin])}] \
        [expr {min($x + $width + $margin, [$core xMax])}] [expr {min($y + 2 * $row_height, [$core yMax])}]
      $home setRegionType INCLUSIVE
    }
    foreach inst [$block getInsts] {
      if {[string match ${name}_* [$inst getName]]} { $home addInst $inst }
    }
  }
}

set census [spare_census [spare_groups $block]]
puts "spares: [dict get $census groups] groups on $columns by $tile_rows tiles of\
  [format %.1f [ord::dbu_to_microns [expr {round($tile_width)}]]] by\
  [format %.1f [ord::dbu_to_microns [expr {round($tile_height)}]]] um, [dict get $census cells] cells"
