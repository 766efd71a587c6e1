# spare groups after a stage: every group whole, as many as placement inserted,
# none of them used; the final stage adds each unit's distance to its nearest
# group, and every stage of a level with bus repeaters' groups the distance of
# each bus's repeaters and stations to the nearest spare buffer. A miss of the
# groups stops the flow
source flow/common/spare_cells.tcl
set block [ord::get_db_block]
set groups [spare_groups $block]
set census [spare_census $groups]
set faults [spare_faults $groups]

set out [open $build/reports/$stage.spares.txt w]
puts $out "groups [dict get $census groups] cells [dict get $census cells]"
set bus [info exists ::env(SPARE_BUS_GROUP)]
if {$bus} { puts $out "bus groups [dict get $census bus_groups] cells [dict get $census bus_cells]" }
if {[llength [spares_used]]} { puts $out "used by an ECO: [join [spares_used] {, }]" }
dict for {master count} [dict get $census kinds] { puts $out [format "  %-24s %5d" $master $count] }
if {$bus} {
  dict for {master count} [dict get $census bus_kinds] { puts $out [format "  bus %-20s %5d" $master $count] }
}

set problems {}
foreach index [dict get $census incomplete] { lappend problems "group $index is not whole" }
if {$stage ne "5_place"} {
  set in [open $build/reports/5_place.spares.txt]
  regexp {^groups (\d+) cells (\d+)} [gets $in] -> placed_groups placed_cells
  close $in
  if {[dict get $census groups] != $placed_groups || [dict get $census cells] != $placed_cells} {
    lappend problems "[dict get $census groups] groups of [dict get $census cells] cells, placement\
      inserted $placed_groups of $placed_cells"
  }
  if {$bus} {
    set in [open $build/reports/5_place.spares.txt]
    set placed_bus [regexp -line -inline {^bus groups (\d+) cells (\d+)} [read $in]]
    close $in
    if {[lrange $placed_bus 1 2] ne [list [dict get $census bus_groups] [dict get $census bus_cells]]} {
      lappend problems "[dict get $census bus_groups] bus groups of [dict get $census bus_cells] cells, placement\
        inserted [join [lrange $placed_bus 1 2] { of }]"
    }
  }
}
lappend problems {*}$faults

if {$stage in {5_place 10_final}} {
  puts $out [format "\n%-28s %7s %11s  %s" unit cells "farthest um" "cell"]
  set rows [spare_distances $block $groups]
  foreach row [concat [lsearch -all -inline -not -index 0 $rows "every cell"] [lsearch -all -inline -index 0 $rows "every cell"]] {
    lassign $row unit count distance cell
    puts $out [format "%-28s %7d %11.1f  %s" $unit $count $distance $cell]
    if {$unit ne "every cell" && $distance > $::env(SPARE_DISTANCE_MAX)} {
      puts $out "  over $::env(SPARE_DISTANCE_MAX) um"
    }
  }
}

# every stage's repair adds repeaters
if {$bus} {
  puts $out [format "\n%-28s %7s %11s  %s" "bus, kind" cells "farthest um" "cell"]
  foreach row [spare_bus_distances $block $groups] {
    lassign $row name kind count distance cell
    puts $out [format "%-28s %7d %11.1f  %s" [string trim "$name $kind"] $count $distance $cell]
    if {$distance > $::env(SPARE_BUS_DISTANCE_MAX)} { puts $out "  over $::env(SPARE_BUS_DISTANCE_MAX) um" }
  }
}
foreach problem $problems { puts $out "FAIL: $problem" }
close $out
puts [exec grep -v "^  " $build/reports/$stage.spares.txt]
if {[llength $problems]} { error "spares after $stage: [lindex $problems 0] ([llength $problems] problems)" }
