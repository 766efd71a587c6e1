# repair of the touched paths only: a path that ends under the margin and runs
# through new cells gets each of them one threshold flavour faster, round by
# round. A flavour swap keeps the cell's layout, so the wires and
# their extraction stay as they are.
set input_stage eco1_3_load
source flow/common/open_stage.tcl
extract_routed eco1_4_repair
read_constraints {foreach corner $flow_corners { read_spef -corner $corner $build/eco1_4_repair.spef }}

set block [ord::get_db_block]
set margin $::env(ECO1_SETUP_MARGIN)
set faster {R L L SL}
set report [open $build/reports/eco1_4_repair.txt w]
proc new_cell {name} { expr {[string match eco1_* $name] || [string map {\\ {}} $name] in $::env(ECO1_NEW_REGISTERS)} }

for {set round 1} {$round <= 20} {incr round} {
  set swaps 0
  foreach path [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -slack_max $margin] {
    set worst {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set inst [$pin instance]
      if {$inst eq "NULL" || ![new_cell [get_name $inst]] || [lsearch -index 0 $worst [get_name $inst]] >= 0} continue
      set master [get_name [$inst liberty_cell]]
      if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem flavour] || $flavour eq "SL"} continue
      lappend worst [list [get_name $inst] $stem[dict get $faster $flavour] $master]
    }
    if {![llength $worst]} continue
    foreach entry $worst {
      lassign $entry name master old
      replace_cell [get_cells [string map {[ \\[ ] \\]} $name]] $master
      puts $report "round $round: $name $old -> $master (path to [get_full_name [get_property $path endpoint]], slack [format %.1f [get_property $path slack]] ps)"
      incr swaps
    }
  }
  if {!$swaps} break
}
set worst [lindex [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1] 0]
puts $report "after repair: worst setup [format %.1f [get_property $worst slack]] ps at [get_full_name [get_property $worst endpoint]]"
close $report
puts [exec cat $build/reports/eco1_4_repair.txt]
write_db $build/9_eco.odb
