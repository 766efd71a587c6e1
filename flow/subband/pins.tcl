# every port on the south edge, west to east in the order of the bus plan

proc ports_like {patterns} {
  set found {}
  foreach pattern $patterns {
    set group {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} { lappend group [$bterm getName] }
    }
    lappend found {*}[lsort -dictionary $group]
  }
  return $found
}

set order [ports_like {
  sym_valid sym_tag* sym_data* sym_ready
  cw_valid cw_addr* cw_data*
  clk rst_n scan_en scan_in* scan_out*
  tim_strobe tim_subframe sts_*
  smp_valid smp_first smp_mark smp_i* smp_q*
}]
if {[llength $order] != [llength [[ord::get_db_block] getBTerms]]} {
  error "pin order names [llength $order] of [llength [[ord::get_db_block] getBTerms]] ports"
}

# the span between the macros that stand on the south edge
set west $core_left
set east $core_right
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[ord::dbu_to_microns [$box yMin]] > $core_bottom + $halo} continue
  set left [ord::dbu_to_microns [$box xMin]]
  set right [ord::dbu_to_microns [$box xMax]]
  if {$left < ($core_left + $core_right) / 2} {
    set west [expr {max($west, $right + $halo)}]
  } else {
    set east [expr {min($east, $left - $halo)}]
  }
}

# pins on M5 tracks, evenly spread
set layer $::env(IO_PLACER_V)
set track_offset 0.012
set track_pitch 0.048
set step [expr {($east - $west) / [llength $order]}]
set x [expr {$west + $step / 2}]
foreach name $order {
  set on_track [expr {$track_offset + round(($x - $track_offset) / $track_pitch) * $track_pitch}]
  place_pin -pin_name $name -layer $layer -location [list $on_track 0] -force_to_die_boundary
  set x [expr {$x + $step}]
}
