# the write bus and timing port registers stand at their pins on the south edge:
# left to the placer they sat up to 60 um north, among their loads, and the
# input buffer's wire to them held most of the bus segment's coupling

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set port_depth 5.4
set port_margin 2.0

proc pin_span {patterns} {
  set xs {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {![string match $pattern [$bterm getName]]} continue
      foreach pin [$bterm getBPins] {
        set box [$pin getBBox]
        lappend xs [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      }
    }
  }
  if {![llength $xs]} { error "no pin matches $patterns" }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
}

set regions {
  write_port {cw_valid cw_addr* cw_data*} {cw_valid_q* cw_addr_q* cw_data_q*}
  timing_port {tim_strobe tim_subframe} {strobe_q* subframe_q*}
}

set out [open $build/reports/5_place_regions.txt w]
foreach {name pins registers} $regions {
  lassign [pin_span $pins] west east
  set box [list [expr {$west - $port_margin}] $core_bottom [expr {$east + $port_margin}] [expr {$core_bottom + $port_depth}]]
  set region [odb::dbRegion_create $block $name]
  lassign [lmap value $box { ord::microns_to_dbu $value }] x0 y0 x1 y1
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  $region setRegionType INCLUSIVE
  set count 0
  foreach inst [$block getInsts] {
    foreach pattern $registers {
      if {[string match $pattern [$inst getName]]} {
        $region addInst $inst
        incr count
        break
      }
    }
  }
  if {!$count} { error "region $name: no cell matches $registers" }
  puts $out [format "%-12s %8.3f %8.3f %8.3f %8.3f %6d cells" $name {*}$box $count]
}
close $out
