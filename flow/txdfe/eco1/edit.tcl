source flow/common/corners.tcl
read_db $::env(ECO1_START_DB)
source $::env(SET_RC_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_CLOCK_LAYER)
source $build/eco/patch.tcl
source $::env(ECO1_SCRIPTS)/checks.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $build/reports/eco1_edit.txt w]
proc note {text} {
  puts $::report $text
  puts $text
}

# the start: every cell and its place, and the wiring of every clock net
set start_cells {}
foreach inst [$block getInsts] { dict set start_cells [$inst getName] [$inst getPlacementStatus] }

proc net_of {reference} {
  set block [ord::get_db_block]
  lassign $reference kind name pin
  switch $kind {
    inst {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} { error "eco: no cell $name" }
      set net [[$inst findITerm $pin] getNet]
      if {$net eq "NULL"} { error "eco: $name/$pin drives no net" }
      return $net
    }
    port { return [[$block findBTerm $name] getNet] }
    new {
      set net [$block findNet $name]
      if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
      return $net
    }
    default { error "eco: no way to connect $reference" }
  }
}

# slack of the released design, to find the tapped nets that lie on its
# critical paths
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
foreach corner $flow_corners { read_spef -corner $corner $::env(ECO1_START_SPEF) }
set released_slack {}
foreach cell $eco_cells {
  foreach {pin reference} [lindex $cell 2] {
    lassign $reference kind name output
    if {$kind ne "inst" || [dict exists $released_slack "$name/$output"]} continue
    regsub -all {([][])} $name {\\\1} pattern
    dict set released_slack "$name/$output" [get_property [get_pins "$pattern/$output"] slack_max]
  }
}

# new logic cells, connected as synthesis drew them
set added {}
foreach cell $eco_cells {
  lassign $cell name master inputs outputs
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  foreach {pin reference} $inputs { [$inst findITerm $pin] connect [net_of $reference] }
  foreach {pin net} $outputs { [$inst findITerm $pin] connect [net_of [list new $net]] }
  lappend added $inst
}

# each new register becomes its scan twin and takes the clock leaf of a named
# register; a changed register only takes its new data input
set clock_neighbours [dict create \
  {u_sum6.sum_clipped$_SDFF_PP0_} {u_sum6.smp_valid$_SDFF_PP0_} \
  {u_reg_bank.error_q[19]$_SDFF_PP0_} {u_reg_bank.error_q[18]$_SDFF_PP0_}]
set new_flops {}
set dead_nets {}
foreach register $eco_registers {
  lassign $register name master is_new data output
  if {!$is_new} {
    set inst [$block findInst $name]
    set iterm [$inst findITerm D]
    lappend dead_nets [$iterm getNet]
    $iterm disconnect
    $iterm connect [net_of $data]
    note "changed register: $name D from [[lindex $dead_nets end] getName] to [[net_of $data] getName]"
    continue
  }
  if {![regexp {^DFF([HL])QNx([123])_(ASAP7_75t_[A-Z]+)$} $master -> edge drive suffix]} {
    error "eco: no scan twin for $master"
  }
  set neighbour [$block findInst [dict get $clock_neighbours $name]]
  # brackets in a register's name are escaped, as the netlist reader stores them,
  # or the DEF and SPEF writers would take the name for a bus bit
  regsub -all {([][])} $name {\\\1} stored
  set inst [odb::dbInst_create $block [$db findMaster SDF${edge}x${drive}_$suffix] $stored]
  [$inst findITerm D] connect [net_of $data]
  [$inst findITerm [lindex $output 0]] connect [net_of [list new [lindex $output 1]]]
  [$inst findITerm CLK] connect [[$neighbour findITerm CLK] getNet]
  [$inst findITerm SE] connect [[$neighbour findITerm SE] getNet]
  lappend added $inst
  lappend new_flops $inst $neighbour
  note "new register: $name on clock net [[[$inst findITerm CLK] getNet] getName] of [$neighbour getName]"
}

# logic that only the old data input of a changed register used
set removed {}
set lost_pins {}
while {[llength $dead_nets]} {
  set dead_nets [lassign $dead_nets net]
  if {[llength [$net getBTerms]]} continue
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] } else { incr loads }
  }
  if {$loads} continue
  set kept 0
  foreach inst $drivers {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL|ASYNC|ICG)} [$master getName]]} {
      set kept 1
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend dead_nets [$iterm getNet]
        lappend lost_pins [[$iterm getNet] getName]
      }
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
  }
  if {!$kept} { odb::dbNet_destroy $net }
}
note "cells added [llength $added], removed [llength $removed]: $removed"

# a tapped net with little slack in the release gives its new loads to one
# buffer beside its driver, so that the released paths through it keep their
# slack; an adder's sum output cannot drive three more gates and their wire
set tap_slack 100.0
set taps {}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [string match eco1_* [$net getName]]} continue
    dict lappend taps [$net getName] $iterm
  }
}
set tap_buffers {}
dict for {name loads} $taps {
  set net [$block findNet $name]
  set driver NULL
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
  if {$driver eq "NULL"} continue
  set key "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
  if {![dict exists $released_slack $key] || [dict get $released_slack $key] >= $tap_slack} continue
  set slack [dict get $released_slack $key]
  set index [expr {[llength $tap_buffers] / 2}]
  set buffer [odb::dbInst_create $block [$db findMaster $::env(ECO1_TAP_BUFFER)] "eco1_tap$index"]
  set tapped [odb::dbNet_create $block "eco1_tap${index}_net"]
  foreach load $loads {
    $load disconnect
    $load connect $tapped
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $tapped
  lappend added $buffer
  lappend tap_buffers $buffer [$driver getInst]
  note "tap buffer [$buffer getName] on $name (slack [format %.1f $slack] ps in the release) for [llength $loads] new loads"
}

# each new clock pin, traced back to the clock port; a clock gate on the way fails
foreach {inst neighbour} $new_flops {
  set faults [eco_clock_trace [$inst getName]]
  if {[llength $faults]} { error "eco: $faults" }
}

# scan: each new flop goes beside its nearest flop on one of the clk chains, a
# different chain for each
proc chain_next {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set term [[$iterm getMTerm] getName]
    if {[string match SDF* $master] && $term eq "SI"} { return [list $iterm $inst] }
    if {[regexp {^(BUF|HB|INV)} $master]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [llength [chain_next [$out getNet]]]} {
          return [list $iterm $inst]
        }
      }
    }
  }
  return {}
}
set chain_of {}
foreach chain {24 25 26} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  while {[llength [set hop [chain_next $net]]]} {
    lassign $hop iterm inst
    if {[string match SDF* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
      dict set chain_of [$inst getName] $chain
      set net [[$inst findITerm QN] getNet]
    } else {
      foreach out [$inst getITerms] { if {[$out isOutputSignal]} { set net [$out getNet] } }
    }
  }
}
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set used_chains {}
foreach {inst neighbour} $new_flops {
  lassign [centre $neighbour] x y
  set best {}
  dict for {name chain} $chain_of {
    if {$chain in $used_chains || $name eq [$neighbour getName] && 0} continue
    lassign [centre [$block findInst $name]] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {![llength $best] || $distance < [lindex $best 0]} { set best [list $distance $name $chain] }
  }
  lassign $best distance name chain
  lappend used_chains $chain
  set previous [$block findInst $name]
  set net [[$previous findITerm QN] getNet]
  lassign [chain_next $net] hop
  $hop disconnect
  $hop connect [[$inst findITerm QN] getNet]
  [$inst findITerm SI] connect $net
  note "scan: [$inst getName] on chain $chain after $name ([format %.1f [expr {$distance / double($dbu)}]] um away)"
}

# placement: each new cell at the middle of the pins that it connects, the
# flops beside their clock neighbours, within hub_south
foreach region [$block getRegions] { if {[$region getName] eq "hub_south"} { set hub $region } }
set area [lindex [$hub getBoundaries] 0]
foreach {inst neighbour} [concat $new_flops $tap_buffers] { $inst setLocation {*}[lrange [centre $neighbour] 0 1] }
foreach pass {1 2 3} {
  foreach inst $added {
    if {[regexp {^SDF} [[$inst getMaster] getName]] || [string match eco1_tap* [$inst getName]]} continue
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      foreach other [$net getITerms] {
        set cell [$other getInst]
        if {$cell eq $inst || [[$cell getMaster] isBlock]} continue
        if {$pass == 1 && [lsearch -exact $added $cell] >= 0} continue
        lassign [centre $cell] cx cy
        lappend xs $cx
        lappend ys $cy
      }
    }
    if {![llength $xs]} continue
    set x [expr {([tcl::mathop::+ {*}$xs]) / [llength $xs]}]
    set y [expr {([tcl::mathop::+ {*}$ys]) / [llength $ys]}]
    set x [expr {max([$area xMin], min([$area xMax] - [[$inst getMaster] getWidth], $x))}]
    set y [expr {max([$area yMin], min([$area yMax] - [[$inst getMaster] getHeight], $y))}]
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
  }
}

# sites: taken by any cell but fill, whose cells give way to a new cell
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
proc is_fill {inst} { regexp {^(FILLER|DECAP)} [[$inst getMaster] getName] }
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < [$area yMin] || [$box yMax] > [$area yMax]} continue
  lappend rows [list [$box yMin] [$box xMin] [$row getOrient]]
}
set taken {}
set fill_at {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] >= 0 || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box xMax] <= [$area xMin] || [$box xMin] >= [$area xMax] || [$box yMax] <= [$area yMin] || [$box yMin] >= [$area yMax]} continue
  for {set x [$box xMin]} {$x < [$box xMax]} {incr x $site_width} {
    if {[is_fill $inst]} { dict set fill_at "[$box yMin],$x" $inst } else { dict set taken "[$box yMin],$x" 1 }
  }
}
# wires of other nets on the lowest layers over the hub: a new cell's pins must
# not meet them. Clock wires there keep their place, so no new cell stands under
# one; a signal net whose wire crosses a new cell is routed again with it.
set low_layers {M1}
proc low_shapes {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} { return {} }
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [$shape getVia] }
      set layer [[$via getBottomLayer] getName]
    } else {
      set layer [[$shape getTechLayer] getName]
    }
    if {$layer ni $::low_layers} continue
    set box [$shape getBox]
    lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $shapes
}
proc meets {shapes x0 y0 x1 y1} {
  foreach shape $shapes {
    lassign $shape sx0 sy0 sx1 sy1
    if {$sx0 < $x1 && $sx1 > $x0 && $sy0 < $y1 && $sy1 > $y0} { return 1 }
  }
  return 0
}
set margin [expr {$dbu / 10}]
set clock_shapes {}
set signal_shapes {}
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type eq "POWER" || $type eq "GROUND" || [$net getWire] eq "NULL"} continue
  set box [[$net getWire] getBBox]
  if {$box eq "NULL" || [$box xMax] < [$area xMin] || [$box yMin] > [$area yMax]} continue
  set shapes [low_shapes $net]
  if {![llength $shapes]} continue
  if {$type eq "CLOCK"} { lappend clock_shapes {*}$shapes } else { dict set signal_shapes [$net getName] $shapes }
}

set removed_fill {}
set order [lsort -command {apply {{a b} { expr {[[$b getMaster] getWidth] - [[$a getMaster] getWidth]} }}} $added]
foreach inst $order {
  set width [expr {[[$inst getMaster] getWidth] / $site_width}]
  lassign [$inst getLocation] tx ty
  set best {}
  foreach row $rows {
    lassign $row ry rx orient
    set dy [expr {abs($ry - $ty)}]
    if {[llength $best] && $dy >= [lindex $best 0]} continue
    set first [expr {$rx + (max([$area xMin], $rx) - $rx + $site_width - 1) / $site_width * $site_width}]
    set last [expr {[$area xMax] - $width * $site_width}]
    for {set x $first} {$x <= $last} {incr x $site_width} {
      set cost [expr {$dy + abs($x - $tx)}]
      if {[llength $best] && $cost >= [lindex $best 0]} continue
      set free 1
      for {set k 0} {$k < $width} {incr k} {
        if {[dict exists $taken "$ry,[expr {$x + $k * $site_width}]"]} { set free 0; break }
      }
      if {$free} {
        set x1 [expr {$x + $width * $site_width}]
        set y1 [expr {$ry + [[$inst getMaster] getHeight]}]
        if {[meets $clock_shapes [expr {$x - $margin}] [expr {$ry - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]} continue
        set best [list $cost $x $ry $orient]
      }
    }
  }
  if {![llength $best]} { error "eco: no free sites in hub_south for [$inst getName]" }
  lassign $best cost x y orient
  for {set k 0} {$k < $width} {incr k} {
    set key "$y,[expr {$x + $k * $site_width}]"
    dict set taken $key 1
    if {[dict exists $fill_at $key]} {
      set fill [dict get $fill_at $key]
      if {[lsearch -exact $removed_fill [$fill getName]] < 0} {
        lappend removed_fill [$fill getName]
        set fill_box [$fill getBBox]
        for {set fx [$fill_box xMin]} {$fx < [$fill_box xMax]} {incr fx $site_width} { dict unset fill_at "$y,$fx" }
        odb::dbInst_destroy $fill
      }
    }
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
note "fill cells removed under new cells: [llength $removed_fill]"

# legalization with the start cells locked and every new cell in hub_south
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && [lsearch -exact $added $inst] < 0} { $inst setPlacementStatus LOCKED }
}
foreach inst $added { $hub addInst $inst }
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name] && [lsearch -exact $added $inst] < 0} { $inst setPlacementStatus [dict get $start_cells $name] }
}
check_placement -verbose

# every new cell must stand in hub_south
set outside [eco_outside_region [lmap inst $added { $inst getName }] hub_south]
if {[llength $outside]} { error "eco: [join $outside {, }]" }
note "placement: [llength $added] new cells in hub_south"

# the gaps that the new cells left in the fill
filler_placement $::env(FILL_CELLS)
global_connect

# nets whose pins changed lose their wires, and so do signal nets whose lowest
# wires cross a new cell; they are routed again on their own
set changed_nets {}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set type [$net getSigType]
    if {($type eq "SIGNAL" || $type eq "CLOCK") && [lsearch -exact $changed_nets [$net getName]] < 0} {
      lappend changed_nets [$net getName]
    }
  }
}
set crossing 0
foreach inst $added {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $margin}]
  set y0 [expr {[$box yMin] - $margin}]
  set x1 [expr {[$box xMax] + $margin}]
  set y1 [expr {[$box yMax] + $margin}]
  dict for {name shapes} $signal_shapes {
    if {[lsearch -exact $changed_nets $name] < 0 && [meets $shapes $x0 $y0 $x1 $y1]} {
      lappend changed_nets $name
      incr crossing
    }
  }
}
note "signal nets crossing new cells, routed again: $crossing"
foreach register $eco_registers {
  set inst [$block findInst [lindex $register 0]]
  set net [[$inst findITerm D] getNet]
  if {[lsearch -exact $changed_nets [$net getName]] < 0} { lappend changed_nets [$net getName] }
}
foreach name $lost_pins {
  if {[$block findNet $name] ne "NULL" && [lsearch -exact $changed_nets $name] < 0} { lappend changed_nets $name }
}
foreach name $changed_nets {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
set out [open $build/eco/changed_nets.txt w]
puts $out [join $changed_nets \n]
close $out
note "nets to route: [llength $changed_nets]"
close $report

write_db $build/eco1_1_edit.odb
write_def $build/eco1_1_edit.def
