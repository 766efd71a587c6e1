# SRAM placement along the partition's edges, pins toward the logic

proc macro_insts {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc expect_count {insts count what} {
  if {[llength $insts] != $count} {
    error "expected $count $what, found [llength $insts]: $insts"
  }
}

# macro origins sit on a multiple of both the row height and the M4 pitch,
# so that every macro pin lies on an M4 track
set row_step 2.16
proc on_rows {y} { expr {floor($y / $::row_step + 1e-6) * $::row_step} }
proc on_rows_up {y} { expr {ceil($y / $::row_step - 1e-6) * $::row_step} }
proc on_sites {x} { expr {round($x / 0.054) * 0.054} }

set channel $::env(MACRO_CHANNEL)
set symbol [macro_insts fakeram_256x64 *]
set coefficient [macro_insts fakeram7_64x256 *coef*]
set history [macro_insts fakeram7_64x256 *hist*]
set twiddle [macro_insts fakeram7_256x32 *]
expect_count $symbol 4 "symbol buffer macros"
expect_count $coefficient 1 "coefficient macro"
expect_count $history 2 "history macros"
expect_count $twiddle 1 "twiddle macro"

proc master_size {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}
lassign [master_size [lindex $symbol 0]] symbol_width symbol_height
lassign [master_size [lindex $history 0]] filter_width filter_height

# three symbol buffers up the west edge, pins east
set y [on_rows_up $core_bottom]
foreach name [lrange $symbol 0 2] {
  place_macro -macro_name $name -location [list $core_left $y] -orientation MY -exact
  set y [expr {[on_rows [expr {$y + $symbol_height}]] + $row_step}]
}

# the fourth symbol buffer and the twiddles on the west part of the north edge,
# pins east, each with a channel of logic on its west side
set north_y [on_rows [expr {$core_top - $symbol_height}]]
set x [on_sites [expr {$core_left + $symbol_width + $channel}]]
place_macro -macro_name [lindex $symbol 3] -location [list $x $north_y] -orientation MY -exact
set x [on_sites [expr {$x + $symbol_width + $channel}]]
place_macro -macro_name [lindex $twiddle 0] -location [list $x $north_y] -orientation MY -exact

# history up the east edge beside the multiplier array, pins west
set history_x [expr {floor(($core_right - $filter_width) / 0.054) * 0.054}]
set y [on_rows_up $core_bottom]
foreach name $history {
  place_macro -macro_name $name -location [list $history_x $y] -orientation R0 -exact
  set y [expr {[on_rows [expr {$y + $filter_height}]] + $row_step}]
}

# the three filter macros do not fit one column, so the coefficient macro stands
# on the north edge west of the history column, pins west; the channel on its east
# side joins the logic above the history column to the rest
set x [on_sites [expr {$history_x - $channel - $filter_width}]]
set y [on_rows [expr {$core_top - $filter_height}]]
place_macro -macro_name [lindex $coefficient 0] -location [list $x $y] -orientation R0 -exact

foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}
