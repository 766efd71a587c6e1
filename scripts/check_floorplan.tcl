# holds a placed or routed level to its floorplan and scan targets; exits 1 on a
# miss that signoff/pending does not list under LEVEL.CHECK
# environment: DEF_FILE, LEVEL, the kit's LEFs, and the level's settings (flow/<level>/config.mk)

set pending {}
if {[file exists signoff/pending]} {
  set in [open signoff/pending]
  foreach line [split [read $in] \n] { lappend pending [lindex [regexp -inline {^\S+} $line] 0] }
  close $in
}

set failures 0
proc fail {check text} {
  global failures
  if {"$::env(LEVEL).$check" in $::pending} {
    puts "pending: $text ($::env(LEVEL).$check)"
    return
  }
  puts "FAIL: $text"
  incr failures
}
proc pass {text} { puts "pass: $text" }

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEFS)] { read_lef $lef }
read_def $::env(DEF_FILE)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
proc um {value} { ord::dbu_to_microns $value }
set die [$block getDieArea]
set core [$block getCoreArea]
set halo $::env(MACRO_PLACE_HALO)

# outline as fixed at RTL freeze, width east-west and height north-south
set width [um [$die dx]]
set height [um [$die dy]]
if {abs($width - $::env(OUTLINE_WIDTH)) > 0.005 || abs($height - $::env(OUTLINE_HEIGHT)) > 0.005} {
  fail outline [format "outline %.3f by %.3f um, not %s by %s um" $width $height $::env(OUTLINE_WIDTH) $::env(OUTLINE_HEIGHT)]
} else {
  pass [format "outline %.3f by %.3f um, %.1f um2" $width $height [expr {$width * $height}]]
}

# utilization: cells, taps and macros over the core
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master isFiller]} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * $cell_area / $core_area}]
if {$utilization > $::env(UTILIZATION_MAX)} {
  fail utilization [format "utilization %.1f%% over %s%%" $utilization $::env(UTILIZATION_MAX)]
} else {
  pass [format "utilization %.1f%% (limit %s%%)" $utilization $::env(UTILIZATION_MAX)]
}

# placement regions of the level's own logic, each within its utilization limit
if {[file exists $::env(FLOW_LEVEL_DIR)/regions.tcl]} {
  set build $::env(BUILD_DIR)
  if {![llength [$block getRegions]]} {
    fail regions "no placement regions in $::env(DEF_FILE)"
  } else {
    source flow/common/report_regions.tcl
    foreach entry $regions_over { fail regions "region $entry (limit $::env(REGION_UTILIZATION_MAX)%)" }
    if {![llength $regions_over]} {
      pass "[expr {[llength [$block getRegions]] - $spare_regions}] regions within $::env(REGION_UTILIZATION_MAX)%"
    }
  }
}

# keep-outs: no row and no standard cell within the halo of a macro
set intruders 0
foreach macro $macros {
  set box [$macro getBBox]
  set margin [ord::microns_to_dbu [expr {$halo - 0.01}]]
  set x0 [expr {[$box xMin] - $margin}]
  set y0 [expr {[$box yMin] - $margin}]
  set x1 [expr {[$box xMax] + $margin}]
  set y1 [expr {[$box yMax] + $margin}]
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    if {[$rbox xMin] < $x1 && [$rbox xMax] > $x0 && [$rbox yMin] < $y1 && [$rbox yMax] > $y0} {
      fail keepouts "row [$row getName] lies within the keep-out of [$macro getName]"
      incr intruders
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set ibox [$inst getBBox]
  foreach macro $macros {
    set box [$macro getBBox]
    if {[$ibox xMin] < [$box xMax] && [$ibox xMax] > [$box xMin] && [$ibox yMin] < [$box yMax] && [$ibox yMax] > [$box yMin]} {
      fail keepouts "[$inst getName] overlaps [$macro getName]"
      incr intruders
    }
  }
}
if {!$intruders} { pass "no row or cell within [expr {$halo}] um of [llength $macros] macros" }

# partitions: one layout serves every instance, so all stand in R0 like the
# layout's own view; they carry their pins on the south edge and are exempt from
# the SRAM rule below
set partition [expr {[info exists ::env(PARTITION)] ? $::env(PARTITION) : ""}]
set sram_macros {}
set upright 0
foreach macro $macros {
  if {[[$macro getMaster] getName] ne $partition} {
    lappend sram_macros $macro
  } elseif {[$macro getOrient] ne "R0"} {
    fail partition_orient "[$macro getName] stands in [$macro getOrient], not R0"
  } else {
    incr upright
  }
}
if {$upright} { pass "$upright partitions in R0" }

# macro orientation: never turned by 90 degrees, so the M4 pins stay on horizontal
# tracks, and the pin edge faces placeable rows just beyond its halo
foreach macro $sram_macros {
  set orient [$macro getOrient]
  if {$orient ni {R0 MY MX R180}} {
    fail macro_orient "[$macro getName] is turned ($orient)"
    continue
  }
  set pin_box {}
  foreach iterm [$macro getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    foreach geometry [$iterm getGeometries] {
      set box [lindex $geometry 1]
      if {$pin_box eq ""} {
        set pin_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      } else {
        lassign $pin_box a b c d
        set pin_box [list [expr {min($a, [$box xMin])}] [expr {min($b, [$box yMin])}] [expr {max($c, [$box xMax])}] [expr {max($d, [$box yMax])}]]
      }
    }
  }
  set box [$macro getBBox]
  lassign $pin_box a b c d
  set reach [ord::microns_to_dbu [expr {$halo + 1.0}]]
  set middle_y [expr {($b + $d) / 2}]
  if {$c - $a > $d - $b} {
    fail macro_orient "[$macro getName] has its pins along a horizontal edge"
    continue
  }
  if {abs($a - [$box xMin]) < abs([$box xMax] - $c)} {
    set side west
    set probe_x [expr {[$box xMin] - $reach}]
  } else {
    set side east
    set probe_x [expr {[$box xMax] + $reach}]
  }
  set in_row 0
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    if {$probe_x >= [$rbox xMin] && $probe_x <= [$rbox xMax] && $middle_y >= [$rbox yMin] && $middle_y <= [$rbox yMax]} { set in_row 1 }
  }
  if {$in_row} {
    pass "[$macro getName] ($orient) has its pins on its $side edge, facing the logic"
  } else {
    fail macro_orient "[$macro getName] ($orient) has its pins on its $side edge, facing no rows"
  }
}

# pin sides and layers
set min_layer [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
set max_layer [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set misplaced 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  set supply [expr {$net ne "NULL" && [$net getSigType] in {POWER GROUND}}]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      if {$supply} {
        if {[[$box getTechLayer] getName] ne $::env(SUPPLY_PIN_LAYER)} {
          fail pin_sides "supply pin $name on [[$box getTechLayer] getName], not $::env(SUPPLY_PIN_LAYER)"
          incr misplaced
        }
        continue
      }
      if {$level < $min_layer || $level > $max_layer} {
        fail pin_sides "pin $name on [[$box getTechLayer] getName], outside the routing layers"
        incr misplaced
      }
      set edges {}
      if {[$box xMin] <= [$die xMin]} { lappend edges west }
      if {[$box xMax] >= [$die xMax]} { lappend edges east }
      if {[$box yMin] <= [$die yMin]} { lappend edges south }
      if {[$box yMax] >= [$die yMax]} { lappend edges north }
      set wanted ""
      foreach rule $::env(PIN_SIDES) {
        lassign [split $rule =] pattern side
        if {[string match $pattern $name]} { set wanted $side; break }
      }
      if {$wanted ni $edges} {
        fail pin_sides "pin $name on [expr {[llength $edges] ? $edges : {no edge}}], not $wanted"
        incr misplaced
      }
      # no pin behind a macro that stands on its edge
      set reach [ord::microns_to_dbu [expr {3 * $halo}]]
      set keep [ord::microns_to_dbu $halo]
      foreach macro $macros {
        set mbox [$macro getBBox]
        set behind 0
        if {"south" in $edges && [$mbox yMin] - [$die yMin] < $reach} { set behind [expr {[$box xMax] > [$mbox xMin] - $keep && [$box xMin] < [$mbox xMax] + $keep}] }
        if {"north" in $edges && [$die yMax] - [$mbox yMax] < $reach} { set behind [expr {[$box xMax] > [$mbox xMin] - $keep && [$box xMin] < [$mbox xMax] + $keep}] }
        if {"west" in $edges && [$mbox xMin] - [$die xMin] < $reach} { set behind [expr {[$box yMax] > [$mbox yMin] - $keep && [$box yMin] < [$mbox yMax] + $keep}] }
        if {"east" in $edges && [$die xMax] - [$mbox xMax] < $reach} { set behind [expr {[$box yMax] > [$mbox yMin] - $keep && [$box yMin] < [$mbox yMax] + $keep}] }
        if {$behind} {
          fail pin_sides "pin $name stands behind [$macro getName]"
          incr misplaced
        }
      }
    }
  }
}
if {!$misplaced} { pass "[llength [$block getBTerms]] pins on their edges and layers" }

# supply wires stay on the level's own layers
set top_supply [[$tech findLayer $::env(SUPPLY_PIN_LAYER)] getRoutingLevel]
set high 0
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_supply} { incr high }
    }
  }
}
if {$high} { fail supply_layer "$high supply shapes above $::env(SUPPLY_PIN_LAYER)" } else { pass "supply grid within $::env(SUPPLY_PIN_LAYER)" }

# signal wires, once routed, stay within the routing layers
set in [open $::env(DEF_FILE)]
set text [read $in]
close $in
set nets_start [string first "\nNETS " $text]
set nets_end [string first "\nEND NETS" $text]
set used {}
if {$nets_start >= 0} {
  foreach {match layer} [regexp -all -inline {(?:ROUTED|NEW) (\S+)} [string range $text $nets_start $nets_end]] {
    dict incr used $layer
  }
}
set outside {}
dict for {layer count} $used {
  set level [[$tech findLayer $layer] getRoutingLevel]
  if {$level < [[$tech findLayer M1] getRoutingLevel] || $level > $max_layer} { lappend outside "$layer ($count)" }
}
if {[llength $outside]} {
  fail wire_layers "signal wires outside $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER): $outside"
} elseif {[dict size $used]} {
  pass "signal wires on [lsort [dict keys $used]]"
} else {
  pass "no signal wires yet"
}

# spare groups: whole, none used, and every unit's cells within
# SPARE_DISTANCE_MAX of a group
source flow/common/spare_cells.tcl
set groups [spare_groups $block]
set census [spare_census $groups]
set spare_faults [spare_faults $groups]
foreach index [dict get $census incomplete] { lappend spare_faults "group $index is not whole" }
if {![dict get $census groups]} { lappend spare_faults "no spare groups" }
foreach fault $spare_faults { fail spares "spare $fault" }
if {![llength $spare_faults]} {
  set used [llength [spares_used]]
  set bus_groups [expr {[info exists ::env(SPARE_BUS_GROUP)] ?
    " and [dict get $census bus_groups] bus repeaters' groups of [dict get $census bus_cells]" : ""}]
  pass "[dict get $census groups] spare groups of [dict get $census cells] cells$bus_groups,\
    [expr {$used ? "$used used by an ECO" : "none used"}]"
}
set far {}
foreach row [spare_distances $block $groups] {
  lassign $row unit count distance cell
  if {$unit eq "every cell"} continue
  if {$distance > $::env(SPARE_DISTANCE_MAX)} {
    fail spares [format "%s: %s is %.1f um from a spare group, over %s um" $unit $cell $distance $::env(SPARE_DISTANCE_MAX)]
  }
  lappend far [list $distance $unit]
}
if {[llength $far]} {
  lassign [lindex [lsort -real -index 0 $far] end] distance unit
  if {$distance <= $::env(SPARE_DISTANCE_MAX)} {
    pass [format "every unit within %.1f um of a spare group (%s; limit %s um)" $distance $unit $::env(SPARE_DISTANCE_MAX)]
  }
}

# spare bus repeaters: every repeater and station cell of a partition-to-top bus
# within SPARE_BUS_DISTANCE_MAX of a spare SPARE_BUS_BUFFER, with each bus's
# table in the report
if {[info exists ::env(SPARE_BUS_GROUP)]} {
  if {![dict get $census bus_groups]} { fail bus_spares "no groups of spare bus repeaters" }
  puts [format "%-20s %7s %11s  %s" "bus, kind" cells "farthest um" cell]
  set counts {repeater 0 station 0}
  set over 0
  foreach row [spare_bus_distances $block $groups] {
    lassign $row name kind count distance cell
    puts [format "%-20s %7d %11.1f  %s" [string trim "$name $kind"] $count $distance $cell]
    if {$name eq "every bus"} {
      set farthest [list $distance $cell]
      continue
    }
    dict incr counts $kind $count
    if {$distance > $::env(SPARE_BUS_DISTANCE_MAX)} {
      fail bus_spares [format "bus %s %s %s is %.1f um from a spare %s, over %s um" $name $kind $cell $distance \
        $::env(SPARE_BUS_BUFFER) $::env(SPARE_BUS_DISTANCE_MAX)]
      incr over
    }
  }
  if {![dict get $counts station]} {
    fail bus_spares "no station cell matches $::env(SPARE_BUS_STATIONS)"
  } elseif {!$over} {
    lassign $farthest distance cell
    pass [format "%d repeaters and %d station cells of the buses within %.1f um of a spare %s (%s; limit %s um)" \
      [dict get $counts repeater] [dict get $counts station] $distance $::env(SPARE_BUS_BUFFER) $cell \
      $::env(SPARE_BUS_DISTANCE_MAX)]
  }
}

# revision tie pairs: REVISION_BITS of them, each pair's cells abutting in one row
if {[info exists ::env(REVISION_BITS)]} {
  source $::env(FLOW_LEVEL_DIR)/revision_pairs.tcl
  set pairs [revision_pairs $block]
  set apart 0
  dict for {bit cells} $pairs {
    if {![revision_pair_abuts [dict get $cells high] [dict get $cells low]]} {
      fail revision_pairs "revision bit $bit: [[dict get $cells high] getName] and [[dict get $cells low] getName] do not abut"
      incr apart
    }
  }
  if {[dict size $pairs] != $::env(REVISION_BITS)} {
    fail revision_pairs "[dict size $pairs] revision tie pairs under $::env(REVISION_TIES), not $::env(REVISION_BITS)"
  } elseif {!$apart} {
    pass "$::env(REVISION_BITS) revision tie pairs, each abutting in one row"
  }
}

# scan chains, once stitched: each runs from its scan_in port to its scan_out port
# through SI and QN, and together they hold every scan flop once; spare flops
# stand apart
set scan_flops {}
set plain_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match $::env(SPARE_PREFIX)* [$inst getName]]} continue
  if {[string match SDF* $master]} {
    dict set scan_flops [$inst getName] 0
  } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
    set excluded [regexp {^DFFASR} $master]
    foreach pattern $::env(SCAN_EXCLUDE) { if {[string match $pattern [$inst getName]]} { set excluded 1 } }
    if {!$excluded} { lappend plain_flops [$inst getName] }
  }
}
if {[llength $plain_flops]} {
  fail scan_swap "[llength $plain_flops] flops left off the scan swap, such as [lindex $plain_flops 0]"
}
# what a net leads to along a chain, through any buffers or inverters that repair
# put in: a scan flop's SI, a partition's scan input, the named port, or NULL
proc next_on_chain {net port} {
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach bterm [$net getBTerms] { if {[$bterm getName] eq $port} { return end } }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set term [[$iterm getMTerm] getName]
      if {[string match SDF* [$master getName]] && $term eq "SI"} { return $inst }
      if {[$master isBlock] && [string match scan_in* $term]} { return "[$inst getName]/$term" }
      if {[regexp {^(BUF|HB|INV)} [$master getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
        }
      }
    }
  }
  return NULL
}

# flops of another clock may have a chain of their own (SCAN_OWN_CHAINS,
# PATTERN=PORT); the other chains hold the rest, in lengths one apart at most
set own {}
foreach rule [expr {[info exists ::env(SCAN_OWN_CHAINS)] ? $::env(SCAN_OWN_CHAINS) : ""}] {
  lassign [split $rule =] pattern port
  dict lappend own $port $pattern
}
proc own_chain {name} {
  dict for {port patterns} $::own {
    foreach pattern $patterns { if {[string match $pattern $name]} { return $port } }
  }
  return ""
}

set lengths {}
set shared_lengths {}
set first_port [expr {[info exists ::env(SCAN_FIRST_CHAIN)] ? $::env(SCAN_FIRST_CHAIN) : 0}]
for {set port $first_port} {$port < $first_port + $::env(SCAN_CHAINS)} {incr port} {
  set chain $port
  set net [[$block findBTerm "scan_in\[$port\]"] getNet]
  set length 0
  set ended 0
  set strangers 0
  while {$net ne "NULL"} {
    set next [next_on_chain $net "scan_out\[$chain\]"]
    if {$next eq "end"} { set ended 1; break }
    if {$next eq "NULL" || [string match */* $next]} break
    set name [$next getName]
    if {![dict exists $scan_flops $name] || [dict get $scan_flops $name]} {
      fail scan_chains "chain $chain meets $name twice or outside the scan flops"
      break
    }
    if {[own_chain $name] ne [expr {[dict exists $own $chain] ? $chain : ""}]} { incr strangers }
    dict set scan_flops $name 1
    incr length
    set net [[$next findITerm QN] getNet]
  }
  if {!$ended} { fail scan_chains "chain $chain does not end at scan_out\[$chain\] (after $length flops)" }
  if {$strangers} { fail scan_chains "chain $chain holds $strangers flops that belong on another chain" }
  lappend lengths $length
  if {![dict exists $own $chain]} { lappend shared_lengths $length }
}
set unchained [llength [lmap {name used} $scan_flops { if {$used} continue; set name }]]
if {$unchained} { fail scan_chains "$unchained scan flops are on no chain" }
if {[llength $shared_lengths] && [tcl::mathfunc::max {*}$shared_lengths] - [tcl::mathfunc::min {*}$shared_lengths] > 1} {
  fail scan_chains "chain lengths differ by more than one: $shared_lengths"
}
if {!$unchained && ![llength $plain_flops]} { pass "[dict size $scan_flops] scan flops on $::env(SCAN_CHAINS) chains of $lengths" }

# partition chains: chain c of the p-th partition by name runs from scan_in[n p + c]
# through its scan_in[c] and scan_out[c] to scan_out[n p + c]
if {[info exists ::env(SCAN_BLOCK_CHAINS)]} {
  set count $::env(SCAN_BLOCK_CHAINS)
  set partitions [lsort -dictionary [lmap macro $macros {
    if {[[$macro getMaster] getName] ne $partition} continue
    $macro getName
  }]]
  set broken 0
  foreach name $partitions index [lsearch -all $partitions *] {
    set inst [$block findInst $name]
    for {set chain 0} {$chain < $count} {incr chain} {
      set port [expr {$index * $count + $chain}]
      set in_net [[$block findBTerm "scan_in\[$port\]"] getNet]
      if {$in_net eq "NULL" || [next_on_chain $in_net ""] ne "$name/scan_in\[$chain\]"} {
        fail scan_chains "scan_in\[$port\] does not reach $name/scan_in\[$chain\]"
        incr broken
      }
      set out_net [[$inst findITerm "scan_out\[$chain\]"] getNet]
      if {$out_net eq "NULL" || [next_on_chain $out_net "scan_out\[$port\]"] ne "end"} {
        fail scan_chains "$name/scan_out\[$chain\] does not reach scan_out\[$port\]"
        incr broken
      }
    }
  }
  if {!$broken} { pass "[llength $partitions] partitions on chains 0 to [expr {[llength $partitions] * $count - 1}]" }
}

if {$failures} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: all passed"
