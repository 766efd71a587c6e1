# clock trunk, built ahead of the tree builder, which is then run on the region
# nets alone (clock_tree_synthesis -clk_nets $trunk_register_nets) so that it
# leaves the trunk and its taps as they are

set block [ord::get_db_block]
set trunk_master $::env(CTS_ROOT_BUFFER)

# a cell on the nearest row and site, fixed, so that legalization keeps it
proc trunk_cell {name x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $::trunk_master] $name]
  set best ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    set middle [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {[ord::microns_to_dbu $x] < [$box xMin] || [ord::microns_to_dbu $x] > [$box xMax]} continue
    set distance [expr {abs($middle - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $row] }
  }
  set row [lindex $best 1]
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set left [expr {[$box xMin] + round(([ord::microns_to_dbu $x] - [$box xMin]) / double($site)) * $site}]

  # the nearest sites that no fixed cell of the row takes, such as a tap
  set width [[$inst getMaster] getWidth]
  set taken {}
  foreach other [$block getInsts] {
    if {$other eq $inst || [$other getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} continue
    set other_box [$other getBBox]
    if {[$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
      lappend taken [$other_box xMin] [$other_box xMax]
    }
  }
  foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8} {
    set candidate [expr {$left + $step * $site}]
    set free 1
    foreach {low high} $taken {
      if {$low < $candidate + $width && $high > $candidate} { set free 0; break }
    }
    if {$free} break
  }
  if {!$free} { error "trunk cell $name: no free site near $x $y" }
  set left $candidate
  $inst setOrient [$row getOrient]
  $inst setLocation $left [$box yMin]
  $inst setPlacementStatus FIRM
  return $inst
}

# nets take a suffix, since a SPEF node of a net that is named like a cell reads
# as a pin of that cell
proc trunk_net {name} { odb::dbNet_create [ord::get_db_block] ${name}_net }

proc drive {inst net} { [$inst findITerm Y] connect $net }
proc feed {inst net} { [$inst findITerm A] connect $net }

# a chain of trunk cells from a net through the points given, each cell named
# with the prefix and its index; returns the last cell's output net
proc trunk_chain {prefix source points} {
  set net $source
  set index 0
  foreach {x y} $points {
    set inst [trunk_cell $prefix$index $x $y]
    feed $inst $net
    set net [trunk_net $prefix$index]
    drive $inst $net
    lappend ::trunk_nets $net
    incr index
  }
  return $net
}

proc pin_x {instance pin} {
  set box [[[[ord::get_db_block] findInst $instance] findITerm $pin] getBBox]
  ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]
}
proc inst_edge {name side} { ord::dbu_to_microns [[[[ord::get_db_block] findInst $name] getBBox] $side] }
proc region_middle {name axis} {
  set box [lindex [[[ord::get_db_block] findRegion $name] getBoundaries] 0]
  ord::dbu_to_microns [expr {$axis eq "x" ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
}

# the sinks of clk, by partition and by region; top registers outside every
# region go with the hub
set clock [[$block findBTerm clk] getNet]
set partition_pins {}
set region_pins {}
foreach iterm [$clock getITerms] {
  if {[$iterm isOutputSignal]} continue
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    dict set partition_pins [$inst getName] $iterm
    continue
  }
  set region [$inst getRegion]
  set name [expr {$region eq "NULL" || [$region getName] eq "hub_north" ? "hub_south" : [$region getName]}]
  dict lappend region_pins $name $iterm
}
foreach iterm [$clock getITerms] { if {![$iterm isOutputSignal]} { $iterm disconnect } }

set band_middle [expr {[inst_edge u_subband3 yMin] / 2}]
set channel_middle [expr {([inst_edge u_subband3 yMax] + [inst_edge u_subband0 yMin]) / 2}]
set core_left [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set trunk_nets {}

# lanes of the band, north to south, so that no two trunk cells meet
foreach {lane offset} {feed 8 column 6 column_1 4 stage 2 driver 0 tap -2 stem -5 arm -8} {
  set lane_y($lane) [expr {$band_middle + $offset}]
}

# feed: the root at the corner and repeaters every 150 um or so along the band
# to the distribution point under column 1's clock pins, which stands midway
# between columns 0 and 2
set column_x [lmap column {0 1 2} { pin_x u_subband[expr {$column + 3}] clk }]
set point_x [lindex $column_x 1]
set root [trunk_cell clk_trunk_root [expr {$core_left + 1.0}] $lane_y(feed)]
feed $root $clock
set net [trunk_net clk_trunk_root]
drive $root $net
lappend trunk_nets $net
set feed_count [expr {max(1, round(($point_x - $core_left) / 150.0))}]
set points {}
for {set index 1} {$index <= $feed_count} {incr index} {
  lappend points [expr {$core_left + 1.0 + ($point_x - $core_left - 1.0) * $index / $feed_count}] $lane_y(feed)
}
set point_net [trunk_chain clk_trunk_feed $net $points]

# partitions' tree: a west branch to column 0, an east branch to column 2 and a
# branch of column 1's own, each a driver at the point, a repeater halfway and
# the column stage; column 1's repeater stands as far east as the east branch's,
# so that its wire runs out and back and is as long as the other two
set reach [expr {[lindex $column_x 1] - [lindex $column_x 0]}]
set column_nets {}
foreach column {0 1 2} driver_x [list [expr {$point_x - 4.0}] $point_x [expr {$point_x + 4.0}]] \
    repeater_x [list [expr {$point_x - $reach / 2}] [expr {$point_x + $reach / 2}] [expr {$point_x + $reach / 2}]] \
    lane {column column_1 column} {
  lappend column_nets [trunk_chain clk_trunk_column${column}_ $point_net [list \
    $driver_x $lane_y(column) $repeater_x $lane_y($lane) [lindex $column_x $column] $lane_y(stage)]]
}

# each column stage feeds a driver for its south-row tap and one for its
# north-row tap in the row channel, reached on M7 over the south row, so that
# both taps stand one driver behind the stage
foreach column {0 1 2} x $column_x net $column_nets {
  foreach partition [list u_subband[expr {$column + 3}] u_subband$column] \
      driver_x [list [expr {$x + 3.0}] [expr {$x + 6.0}]] tap_y [list $lane_y(tap) $channel_middle] {
    set driver_net [trunk_chain clk_trunk_drive_${partition}_ $net [list $driver_x $lane_y(driver)]]
    set tap [trunk_cell clk_tap_$partition [expr {$x + 1.0}] $tap_y]
    feed $tap $driver_net
    set tap_net [trunk_net clk_tap_$partition]
    drive $tap $tap_net
    [dict get $partition_pins $partition] connect $tap_net
    lappend trunk_nets $tap_net
  }
}

# the hub's registers stand over its whole height, so the hub's driver stands
# at their middle rather than at the band
set sum_x 0.0
set sum_y 0.0
foreach iterm [dict get $region_pins hub_south] {
  lassign [[$iterm getInst] getLocation] x y
  set sum_x [expr {$sum_x + [ord::dbu_to_microns $x]}]
  set sum_y [expr {$sum_y + [ord::dbu_to_microns $y]}]
}
set hub_count [llength [dict get $region_pins hub_south]]
set hub_middle_x [expr {$sum_x / $hub_count}]
set hub_middle_y [expr {$sum_y / $hub_count}]

# top's registers: a stem of their own from the point to the split, which
# stands midway along the band between the west end and the hub's driver and
# carries their delay beyond the partitions' pins; the balance that follows
# sets its length
set west_x [region_middle west x]
set rise [expr {$hub_middle_y - $lane_y(arm)}]
set arm_length [expr {($hub_middle_x - $west_x + $rise) / 2}]
set split_x [expr {$west_x + $arm_length}]
set stem_net [trunk_chain clk_trunk_stem $point_net [list [expr {($point_x + $split_x) / 2}] $lane_y(stem)]]

# the split: mirrored west and east arms of equal length with repeaters every
# 150 um or so, the stations tapped on the way, the west end at the end of the
# west arm and the hub's driver at the end of the east arm, which turns north
# at the hub
set arm_count [expr {max(1, round($arm_length / 150.0))}]
set west_points [list [expr {$split_x - 1.0}] $lane_y(arm)]
set east_points [list [expr {$split_x + 1.0}] $lane_y(arm)]
for {set index 1} {$index <= $arm_count} {incr index} {
  set along [expr {$arm_length * $index / $arm_count}]
  lappend west_points [expr {$split_x - $along}] $lane_y(arm)
  if {$split_x + $along <= $hub_middle_x} {
    lappend east_points [expr {$split_x + $along}] $lane_y(arm)
  } else {
    lappend east_points $hub_middle_x [expr {$lane_y(arm) + $split_x + $along - $hub_middle_x}]
  }
}
set west_net [trunk_chain clk_trunk_west $stem_net $west_points]
set hub_net [trunk_chain clk_trunk_east $stem_net $east_points]

# region nets: the west end behind the west arm's end, each station behind the
# arm repeater nearest it, the hub on the east arm's end
proc nearest_arm_net {arm x} {
  set best ""
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clk_trunk_${arm}\[1-9\]* [$inst getName]]} continue
    lassign [$inst getLocation] inst_x
    set distance [expr {abs([ord::dbu_to_microns $inst_x] - $x)}]
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance [[$inst findITerm Y] getNet]] }
  }
  lindex $best 1
}
set trunk_register_nets {}
foreach region {west station_a station_b hub_south} source [list $west_net \
    [nearest_arm_net west [region_middle station_a x]] [nearest_arm_net east [region_middle station_b x]] $hub_net] {
  if {![dict exists $region_pins $region]} continue
  set register_net [trunk_net clk_$region]
  if {$region eq "hub_south"} {
    foreach iterm [dict get $region_pins $region] { $iterm connect $hub_net }
    set register_net $hub_net
  } else {
    set tap [trunk_cell clk_tap_$region [region_middle $region x] $lane_y(tap)]
    feed $tap $source
    drive $tap $register_net
    foreach iterm [dict get $region_pins $region] { $iterm connect $register_net }
  }
  lappend trunk_register_nets [$register_net getName]
}

# the trunk's rule: the width table of M6 and M7 allows no width between 0.032
# and 0.16 um, so the trunk takes 0.16 um at twice the spacing
create_ndr -name clock_trunk -width {M6 0.16 M7 0.16} -spacing {M6 0.064 M7 0.064}
foreach net $trunk_nets {
  if {$net ne $hub_net} { assign_ndr -ndr clock_trunk -net [$net getName] }
}
