# spare repeaters of the partition-to-top buses: groups of SPARE_BUS_GROUP,
# numbered on from the units' groups. Repair puts the repeaters in after
# placement, wherever the routes run, so the groups cover the strips that the
# routes take rather than one run's repeaters: the band, each channel between
# partitions that starts below the partitions' highest bus pin, and the hub
# beside the partitions up to that pin. Each strip takes groups on its middle
# line, so many that no point of it lies farther than SPARE_BUS_DISTANCE_MAX
# from a group, less the group's own width

set bus_masters {}
set bus_width 0
foreach entry $::env(SPARE_BUS_GROUP) {
  lassign [split $entry :] name count
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} { error "spare master $name is not in the libraries" }
  lappend bus_masters $master $count
  incr bus_width [expr {$count * [$master getWidth]}]
}

# partitions, and the lower edge of their highest bus pin
set boxes {}
set pin_level ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(PARTITION)} continue
  lappend boxes [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    foreach pattern $::env(SPARE_BUS_PINS) {
      if {![string match $pattern $pin]} continue
      set y [[$iterm getBBox] yMin]
      if {$pin_level eq "" || $y > $pin_level} { set pin_level $y }
      break
    }
  }
}
if {$pin_level eq ""} { error "no pin of $::env(PARTITION) matches $::env(SPARE_BUS_PINS)" }
set east [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]]
set south [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]]

# strips, x0 y0 x1 y1
set strips [list band [list [$core xMin] [$core yMin] $east $south] hub [list $east [$core yMin] [$core xMax] $pin_level]]
foreach a $boxes {
  foreach b $boxes {
    if {[$a yMax] > [$b yMin] && [$b yMax] > [$a yMin] && [$a xMax] <= [$b xMin]} {
      set gap [list [$a xMax] [expr {max([$a yMin], [$b yMin])}] [$b xMin] [expr {min([$a yMax], [$b yMax])}]]
      set width [expr {[$b xMin] - [$a xMax]}]
    } elseif {[$a xMax] > [$b xMin] && [$b xMax] > [$a xMin] && [$a yMax] <= [$b yMin]} {
      set gap [list [expr {max([$a xMin], [$b xMin])}] [$a yMax] [expr {min([$a xMax], [$b xMax])}] [$b yMin]]
      set width [expr {[$b yMin] - [$a yMax]}]
    } else {
      continue
    }
    if {[ord::dbu_to_microns $width] <= $::env(PARTITION_CHANNEL) && [lindex $gap 1] < $pin_level} {
      lappend strips channels $gap
    }
  }
}

# rows less placement blockages, and what already stands in them: fixed cells
# such as taps, and the spares
set bus_spans {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lassign [$row getOrigin] origin_x
  lappend bus_spans [list [$box xMin] [$box xMax] [$box yMin] [$box yMax] $origin_x [[$row getSite] getWidth] [$row getOrient]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set kept {}
  foreach span $bus_spans {
    lassign $span x0 x1 y0 y1
    if {$y1 <= [$box yMin] || $y0 >= [$box yMax] || $x1 <= [$box xMin] || $x0 >= [$box xMax]} {
      lappend kept $span
      continue
    }
    if {$x0 < [$box xMin]} { lappend kept [lreplace $span 1 1 [$box xMin]] }
    if {$x1 > [$box xMax]} { lappend kept [lreplace $span 0 0 [$box xMax]] }
  }
  set bus_spans $kept
}
set taken {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER} || [string match ${prefix}* [$inst getName]]} {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

# the free place on the row sites nearest each middle
set reach [expr {[ord::microns_to_dbu $::env(SPARE_BUS_DISTANCE_MAX)] - $bus_width}]
set bus_sites {}
foreach {kind box} $strips {
  lassign $box x0 y0 x1 y1
  set along_x [expr {$x1 - $x0 >= $y1 - $y0}]
  set length [expr {$along_x ? $x1 - $x0 : $y1 - $y0}]
  set across [expr {$along_x ? $y1 - $y0 : $x1 - $x0}]
  set step [expr {2 * ($reach - $across / 2.0)}]
  if {$step <= 0} { error "the $kind strip is too wide for spare buffers within $::env(SPARE_BUS_DISTANCE_MAX) um" }
  set count [expr {int(ceil($length / $step))}]
  for {set k 0} {$k < $count} {incr k} {
    set along [expr {($k + 0.5) * $length / $count}]
    set centre_x [expr {$along_x ? $x0 + $along : ($x0 + $x1) / 2.0}]
    set centre_y [expr {$along_x ? ($y0 + $y1) / 2.0 : $y0 + $along}]
    set best ""
    foreach span $bus_spans {
      lassign $span sx0 sx1 sy0 sy1 origin site orient
      set middle_y [expr {($sy0 + $sy1) / 2.0}]
      if {$best ne "" && abs($middle_y - $centre_y) >= [lindex $best 0]} continue
      set low [expr {$origin + int(ceil(($sx0 - $origin) / double($site))) * $site}]
      set high [expr {$origin + int(floor(($sx1 - $bus_width - $origin) / double($site))) * $site}]
      if {$high < $low} continue
      set x [expr {$origin + round(($centre_x - $bus_width / 2.0 - $origin) / double($site)) * $site}]
      set x [expr {min(max($x, $low), $high)}]
      set free 1
      if {[dict exists $taken $sy0]} {
        foreach piece [dict get $taken $sy0] {
          if {[lindex $piece 0] < $x + $bus_width && [lindex $piece 1] > $x} { set free 0; break }
        }
      }
      if {!$free} continue
      set distance [expr {abs($x + $bus_width / 2.0 - $centre_x) + abs($middle_y - $centre_y)}]
      if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $x $sy0 $orient] }
    }
    if {$best eq ""} { error "no free row for a spare repeaters' group in the $kind strip" }
    lassign $best distance x y orient
    dict lappend taken $y [list $x [expr {$x + $bus_width}]]
    lappend bus_sites [list $kind $x $y $orient]
  }
}

# the buffers and the first inverter are held low and the second inverter
# high, so that either tie cell holds an input
set strip_groups {}
foreach site $bus_sites {
  lassign $site kind x y orient
  dict incr strip_groups $kind
  set x_start $x
  set name ${prefix}g$index
  set high [odb::dbNet_create $block ${name}_high]
  set low [odb::dbNet_create $block ${name}_low]
  foreach {master count} $bus_masters {
    set cell_kind [string tolower [regsub {x[0-9p]+_.*$} [$master getName] ""]]
    for {set copy 0} {$copy < $count} {incr copy} {
      set inst [odb::dbInst_create $block $master [expr {$count > 1 ? "${name}_${cell_kind}_$copy" : "${name}_$cell_kind"}]]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr x [$master getWidth]
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        if {[$iterm isOutputSignal]} {
          switch [$master getType] {
            CORE_TIEHIGH { $iterm connect $high }
            CORE_TIELOW { $iterm connect $low }
          }
        } else {
          $iterm connect [expr {$cell_kind eq "inv" && $copy == $count - 1 ? $high : $low}]
        }
      }
      $inst setDoNotTouch 1
    }
  }
  $high setDoNotTouch 1
  $low setDoNotTouch 1
  lappend placed $name $x_start $y $bus_width
  incr index
}
puts "spares: [llength $bus_sites] groups of bus repeaters,\
  [join [lmap {kind count} $strip_groups { string cat "$count in the $kind" }] {, }]"
