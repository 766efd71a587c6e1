# chains stitched by location: the flops are cut into equal vertical strips, one
# chain each, and every strip is walked up and down in an even number of columns,
# so each chain starts and ends near the south edge where its ports are

set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)

# a level's chains may start at a later index of the scan ports
set first_port [expr {[info exists ::env(SCAN_FIRST_CHAIN)] ? $::env(SCAN_FIRST_CHAIN) : 0}]

set flops {}
set spare_flops 0
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  if {[string match $::env(SPARE_PREFIX)* [$inst getName]]} {
    incr spare_flops
    continue
  }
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

# a level may give the flops of another clock a chain of their own
# (SCAN_OWN_CHAINS, PATTERN=PORT), so that every chain keeps to one clock
set ports {}
for {set chain 0} {$chain < $chains} {incr chain} { lappend ports [expr {$first_port + $chain}] }
set own {}
foreach rule [expr {[info exists ::env(SCAN_OWN_CHAINS)] ? $::env(SCAN_OWN_CHAINS) : ""}] {
  lassign [split $rule =] pattern port
  if {$port ni $ports} { error "own chain $port is not one of the chains $ports" }
  dict lappend own $port $pattern
}
set shared_ports [lmap port $ports { if {[dict exists $own $port]} continue; set port }]
set shared {}
set members {}
foreach entry $flops {
  set name [[lindex $entry 0] getName]
  set taken 0
  dict for {port patterns} $own {
    foreach pattern $patterns {
      if {[string match $pattern $name]} { dict lappend members $port $entry; set taken 1; break }
    }
    if {$taken} break
  }
  if {!$taken} { lappend shared $entry }
}
for {set index 0} {$index < [llength $shared_ports]} {incr index} {
  set first [expr {$index * [llength $shared] / [llength $shared_ports]}]
  set last [expr {($index + 1) * [llength $shared] / [llength $shared_ports] - 1}]
  dict set members [lindex $shared_ports $index] [lrange $shared $first $last]
}

set report [open $build/reports/5_scan_chains.txt w]
foreach port $ports {
  if {![dict exists $members $port] || ![llength [dict get $members $port]]} { error "no scan flops for chain $port" }
  set strip [dict get $members $port]
  set columns [expr {max(2, 2 * round([llength $strip] / (2.0 * $column_flops)))}]
  set per_column [expr {([llength $strip] + $columns - 1) / $columns}]

  set order {}
  for {set column 0} {$column < $columns} {incr column} {
    set part [lrange $strip [expr {$column * $per_column}] [expr {($column + 1) * $per_column - 1}]]
    set part [lsort -integer -index 2 $part]
    if {$column % 2} { set part [lreverse $part] }
    lappend order {*}$part
  }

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

# partition chains: chain c of the p-th partition by name runs from
# scan_in[n p + c] through it to scan_out[n p + c], n being SCAN_BLOCK_CHAINS;
# the RTL wires the inputs, and the outputs are joined here
if {[info exists ::env(SCAN_BLOCK_CHAINS)]} {
  set partitions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getMaster] findMTerm "scan_out\[0\]"] ne "NULL"} {
      lappend partitions [$inst getName]
    }
  }
  set index 0
  foreach name [lsort -dictionary $partitions] {
    set inst [$block findInst $name]
    for {set chain 0} {$chain < $::env(SCAN_BLOCK_CHAINS)} {incr chain} {
      set port [expr {$index * $::env(SCAN_BLOCK_CHAINS) + $chain}]
      set in_net [input_net "scan_in\[$port\]"]
      if {[[$inst findITerm "scan_in\[$chain\]"] getNet] ne $in_net} {
        connect_pin $inst "scan_in\[$chain\]" $in_net
      }
      set out [$inst findITerm "scan_out\[$chain\]"]
      set net [$out getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_link_${name}_$chain"]
        $out connect $net
      }
      [free_output "scan_out\[$port\]"] connect $net
    }
    puts $report "chains [expr {$index * $::env(SCAN_BLOCK_CHAINS)}] to [expr {($index + 1) * $::env(SCAN_BLOCK_CHAINS) - 1}]: $name"
    incr index
  }
}
puts $report "spare flops left off the chains: $spare_flops"
close $report
