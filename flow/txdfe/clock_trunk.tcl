# clock trunk, built ahead of the tree builder, which is then run on the region
# nets alone (clock_tree_synthesis -clk_nets $trunk_register_nets) so that it
# leaves the trunk and its taps as they are

set block [ord::get_db_block]

# a cell on the nearest free row and site, fixed, so that legalization keeps it
proc trunk_cell {name x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] $name]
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

proc pin_x {instance pin} {
  set box [[[[ord::get_db_block] findInst $instance] findITerm $pin] getBBox]
  ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]
}
proc inst_edge {name side} { ord::dbu_to_microns [[[[ord::get_db_block] findInst $name] getBBox] $side] }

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

# root at the corner, one LVT BUFx12f stage under each column's clock pins and
# one at the hub, with a repeater midway between two column stages; each column
# stage feeds a tap under its south-row pin and a driver of its own for the tap
# in the row channel under its north-row pin, reached on M7 over the south row.
# Without the repeaters and the north drivers each stage drove 70 fF, and the
# global routes put the far column 100 ps after the near one
set root [trunk_cell clk_trunk_root [expr {$core_left + 1.0}] $band_middle]
feed $root $clock
set net [trunk_net clk_trunk_0]
drive $root $net
set trunk_nets [list $net]
set last_x [expr {$core_left + 1.0}]
foreach column {0 1 2} {
  set south u_subband[expr {$column + 3}]
  set north u_subband$column
  set x [pin_x $south clk]
  if {$column > 0} {
    set repeater [trunk_cell clk_trunk_mid$column [expr {($last_x + $x) / 2}] $band_middle]
    feed $repeater $net
    set net [trunk_net clk_trunk_mid$column]
    drive $repeater $net
    lappend trunk_nets $net
  }
  set stage [trunk_cell clk_trunk_stage$column $x $band_middle]
  feed $stage $net
  set net [trunk_net clk_trunk_[expr {$column + 1}]]
  drive $stage $net
  lappend trunk_nets $net
  set last_x $x

  set north_driver [trunk_cell clk_trunk_north$column [expr {$x + 3.0}] [expr {$band_middle + 2.0}]]
  feed $north_driver $net
  set north_net [trunk_net clk_trunk_north$column]
  drive $north_driver $north_net
  lappend trunk_nets $north_net
  foreach partition [list $south $north] y [list [expr {$band_middle + 2.0}] $channel_middle] \
      source [list $net $north_net] {
    set tap [trunk_cell clk_tap_$partition [expr {$x + 1.0}] $y]
    feed $tap $source
    set tap_net [trunk_net clk_tap_$partition]
    drive $tap $tap_net
    [dict get $partition_pins $partition] connect $tap_net
    lappend trunk_nets $tap_net
  }
}
set hub_x [ord::dbu_to_microns [[lindex [[$block findRegion hub_south] getBoundaries] 0] xMin]]
set stage [trunk_cell clk_trunk_hub [expr {$hub_x + 2.0}] $band_middle]
feed $stage $net
set hub_net [trunk_net clk_trunk_4]
drive $stage $hub_net
lappend trunk_nets $hub_net

# region nets: the west end behind the root, each station behind the stage to
# its west, the hub behind the hub stage
set trunk_register_nets {}
foreach region {west station_a station_b hub_south} source [list clk_trunk_0 clk_trunk_1 clk_trunk_2 clk_trunk_4] {
  if {![dict exists $region_pins $region]} continue
  set box [lindex [[$block findRegion $region] getBoundaries] 0]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set register_net [trunk_net clk_$region]
  if {$region eq "hub_south"} {
    foreach iterm [dict get $region_pins $region] { $iterm connect $hub_net }
    set register_net $hub_net
  } else {
    set tap [trunk_cell clk_tap_$region $x [expr {min($y, $band_middle)}]]
    feed $tap [$block findNet ${source}_net]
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
