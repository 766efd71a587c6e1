# placement regions of the top's own logic, found by the unit names of its cells;
# logic that synthesis left without a unit name follows its registers

source $::env(FLOW_LEVEL_DIR)/station_drivers.tcl

set block [ord::get_db_block]
set halo $::env(MACRO_PLACE_HALO)
proc edge {name side} {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  ord::dbu_to_microns [$box $side]
}
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]

# the band under the south row, its west end and its two stations under the
# channels between the partition columns
set band_top [expr {[edge u_subband3 yMin] - $halo}]
set station_width 20.0
set station_a [expr {([edge u_subband3 xMax] + [edge u_subband4 xMin]) / 2}]
set station_b [expr {([edge u_subband4 xMax] + [edge u_subband5 xMin]) / 2}]

# the hub: clk logic in its south part, up to the north row, and the AHB-Lite
# slave at its north end; both take the channel east of the partitions too,
# because the logic that synthesis leaves without a unit name crowds the hub's
# west edge otherwise
set hub_left [expr {[edge u_subband5 xMax] + $halo}]
set hub_middle [edge u_subband2 yMin]
set hub_north 40.0

set regions [list \
  west [list $core_left $core_bottom [expr {$core_left + 30.0}] $band_top] {u_steer.* u_reset_west.*} \
  station_a [list [expr {$station_a - $station_width / 2}] $core_bottom [expr {$station_a + $station_width / 2}] $band_top] {u_sta_a_*} \
  station_b [list [expr {$station_b - $station_width / 2}] $core_bottom [expr {$station_b + $station_width / 2}] $band_top] {u_sta_b_*} \
  hub_south [list $hub_left $core_bottom $core_right $hub_middle] \
    {u_sum6.* u_timing_gen.* u_reg_bank.* u_align_check.* u_coef_synth.* u_cw_arbiter.* u_reset_hub.* u_hub_*} \
  hub_north [list $hub_left [expr {$core_top - $hub_north}] $core_right $core_top] {u_ahb_slave.* u_reset_ahb.*}]

# registers join their region by name
set members {}
foreach {name box patterns} $regions {
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        dict set members [$inst getName] $name
        incr count
        break
      }
    }
  }
  if {!$count} { error "region $name: no cell matches $patterns" }
}

# a partition pin stands in the region of the unit that drives its segment in
# the bus plan
source $::env(FLOW_LEVEL_DIR)/segments.tcl
set pin_regions {}
foreach {bus name from to} $segments {
  if {[lindex $from 0] ne "cell" || [lindex $to 0] ne "pin"} continue
  set region ""
  foreach cell [objects $from] {
    set inst [$block findInst [get_full_name $cell]]
    if {$inst ne "NULL" && [dict exists $members [$inst getName]]} {
      set region [dict get $members [$inst getName]]
      break
    }
  }
  if {$region eq ""} { error "segment $bus $name: no register of its unit has a region" }
  foreach pin [objects $to] { dict set pin_regions [get_full_name $pin] $region }
}

# logic without a unit name joins the region of all the cells and partition
# pins that it drives, round by round back from the registers, so that a cone of
# logic stands with the register that takes its result; joining by every
# neighbour put the steering logic behind the partitions' ready into station a,
# 150 um from its registers. Nets of over 16 pins (clock, resets, scan enable
# and the broadcast buses) are not followed, and logic that drives two regions
# stays free. A partition joins a region by its own loads like such logic, and
# its pins off the bus plan stand in that region
set neighbours {}
foreach net [$block getNets] {
  set iterms [$net getITerms]
  if {[llength $iterms] > 16 || [$net getSigType] ne "SIGNAL"} continue
  set drivers {}
  set loads {}
  foreach iterm $iterms {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] && ![$iterm isOutputSignal]} {
      lappend loads [$inst getName]/[[$iterm getMTerm] getName]
    } elseif {[$iterm isOutputSignal]} {
      lappend drivers [$inst getName]
    } else {
      lappend loads [$inst getName]
    }
  }
  foreach name $drivers { dict lappend neighbours $name {*}$loads }
}
for {set round 0} {$round < 40} {incr round} {
  set joined {}
  dict for {name others} $neighbours {
    if {[dict exists $members $name]} continue
    set found {}
    foreach other $others {
      if {[dict exists $members $other]} {
        lappend found [dict get $members $other]
      } elseif {[dict exists $pin_regions $other]} {
        lappend found [dict get $pin_regions $other]
      } elseif {[dict exists $members [lindex [split $other /] 0]]} {
        lappend found [dict get $members [lindex [split $other /] 0]]
      }
    }
    set found [lsort -unique $found]
    if {[llength $found] == 1} { lappend joined $name [lindex $found 0] }
  }
  if {![llength $joined]} break
  foreach {name region} $joined { dict set members $name $region }
}

set out [open $build/reports/5_place_regions.txt w]
foreach {name box patterns} $regions {
  set region [odb::dbRegion_create $block $name]
  lassign [lmap value $box { ord::microns_to_dbu $value }] x0 y0 x1 y1
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  $region setRegionType INCLUSIVE
  set count 0
  dict for {inst_name member} $members {
    if {$member ne $name} continue
    set inst [$block findInst $inst_name]
    if {[[$inst getMaster] isBlock]} continue
    $region addInst $inst
    incr count
  }
  puts $out [format "%-10s %8.3f %8.3f %8.3f %8.3f %6d cells" $name {*}$box $count]
}
puts $out "logic joined in $round rounds; [dict size $pin_regions] partition pins stand in the regions of their segments' units"
close $out
