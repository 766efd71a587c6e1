# chains stitched by location: the flops are cut into equal vertical strips, one
# chain each, and every strip is walked up and down in an even number of columns,
# so each chain starts and ends near the south edge where its ports are

set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)

# a level's chains may start at a later index of the scan ports
set first_port [expr {[info exists ::env(SCAN_FIRST_CHAIN)] ? $::env(SCAN_FIRST_CHAIN) : 0}]

set flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  lappend flops [list $inst $x $y]
}
if {[llength $flops] < $chains} { error "only [llength $flops] scan flops for $chains chains" }
set flops [lsort -integer -index 1 $flops]

# columns of about 40 flops, two at least and always an even number
set column_flops 40

proc connect_pin {inst term net} {
  set iterm [$inst findITerm $term]
  if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  $iterm connect $net
}

# a scan input's net, made if synthesis left the port unconnected
proc input_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# a scan output taken off the constant that held it low in the RTL; the tie and
# port buffers behind it go once they drive nothing
proc free_output {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set net [$bterm getNet]
  $bterm disconnect
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
    set driver [[lindex [$net getITerms] 0] getInst]
    set master [[$driver getMaster] getName]
    if {![regexp {^(TIE|BUF)} $master]} break
    set next NULL
    if {[string match BUF* $master]} { set next [[$driver findITerm A] getNet] }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
  return $bterm
}

set report [open $build/reports/5_scan_chains.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * [llength $flops] / $chains}]
  set last [expr {($chain + 1) * [llength $flops] / $chains - 1}]
  set strip [lrange $flops $first $last]
  set columns [expr {max(2, 2 * round([llength $strip] / (2.0 * $column_flops)))}]
  set per_column [expr {([llength $strip] + $columns - 1) / $columns}]

  set order {}
  for {set column 0} {$column < $columns} {incr column} {
    set part [lrange $strip [expr {$column * $per_column}] [expr {($column + 1) * $per_column - 1}]]
    set part [lsort -integer -index 2 $part]
    if {$column % 2} { set part [lreverse $part] }
    lappend order {*}$part
  }

  set port [expr {$first_port + $chain}]
  set net [input_net "scan_in\[$port\]"]
  foreach entry $order {
    set inst [lindex $entry 0]
    connect_pin $inst SI $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_link_[$inst getName]"]
      [$inst findITerm QN] connect $net
    }
  }
  [free_output "scan_out\[$port\]"] connect $net

  puts $report "chain $port: [llength $order] flops, [[lindex $order 0 0] getName] to [[lindex $order end 0] getName]"
}
close $report
