set build $::env(BUILD_DIR)
read_db $::env(ECO2_START_DB)
source $build/eco/patch.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set prefix $::env(SPARE_PREFIX)
set report [open $build/reports/eco2_edit.txt w]
proc note {text} {
  puts $::report $text
  puts $text
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
  return NULL
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] { if {![$iterm isOutputSignal]} { lappend loads $iterm } }
  return $loads
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
  return NULL
}

# dont_touch is lifted from every cell and net that the edit changes, and set
# again before the database is written
set untouched {}
proc lift {object} {
  if {[$object isDoNotTouch]} {
    $object setDoNotTouch 0
    lappend ::untouched $object
  }
}

set changed_nets {}
proc changed {net} {
  if {$net eq "NULL"} return
  set name [$net getName]
  if {$name ni $::changed_nets} { lappend ::changed_nets $name }
}

set removed_nets {}
proc remove_net {net} {
  lappend ::removed_nets [$net getName]
  set index [lsearch -exact $::changed_nets [$net getName]]
  if {$index >= 0} { set ::changed_nets [lreplace $::changed_nets $index $index] }
  lift $net
  odb::dbNet_destroy $net
}

# spare kinds and ties
set kinds {}
foreach entry $::env(SPARE_GROUP) { lappend kinds [lindex [split $entry :] 0] }
set tie_kinds [lsearch -all -inline -regexp $kinds {^TIE(HI|LO)}]
set tie_low [lsearch -inline -regexp $kinds {^TIELO}]

# free spares: every input held by a spare tie and the output open
set free {}
set ties {}
set group_of {}
foreach inst [$block getInsts] {
  if {![string match $prefix* [$inst getName]]} continue
  set master [[$inst getMaster] getName]
  if {$master in $tie_kinds} {
    dict lappend ties $master $inst
    continue
  }
  set held 1
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    set driver [expr {$net eq "NULL" ? "NULL" : [driver_of $net]}]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ni $tie_kinds} { set held 0 }
  }
  set output [output_of $inst]
  if {$output ne "NULL" && [$output getNet] ne "NULL" && [llength [loads_of [$output getNet]]]} { set held 0 }
  if {$held} { dict lappend free $master $inst }
}

# each spare's group is that of the tie-low cell nearest it
proc nearest {x y insts} {
  set best {}
  foreach inst $insts {
    lassign [centre $inst] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {![llength $best] || $distance < [lindex $best 0]} { set best [list $distance $inst] }
  }
  return [lindex $best 1]
}
set low_ties [dict get $ties $tie_low]
dict for {master insts} $free {
  foreach inst $insts { dict set group_of [$inst getName] [[nearest {*}[centre $inst] $low_ties] getName] }
}
set before {}
dict for {master insts} $free { dict set before $master [llength $insts] }
note "free spares at the start: [join [lmap {master count} $before { list $master $count }] {, }]"

proc find_cell {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $name]] }
  if {$inst eq "NULL"} { error "eco: no cell $name" }
  return $inst
}

proc net_of {reference} {
  set block [ord::get_db_block]
  lassign $reference kind name pin
  switch $kind {
    inst {
      set net [[[find_cell $name] findITerm $pin] getNet]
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


# revision bits: each changed bit's net, with its loads and its name, is
# driven by the other tie of its pair, and the first tie takes that tie's open
# net, so that the pair is mirrored
foreach move $eco_revision {
  lassign $move bit from to
  set source [$block findInst $from]
  set target [$block findInst $to]
  if {$source eq "NULL" || $target eq "NULL"} { error "eco: revision bit $bit has no cells $from and $to" }
  lift $source
  lift $target
  set source_term [output_of $source]
  set target_term [output_of $target]
  set value_net [$source_term getNet]
  set open_net [$target_term getNet]
  lift $value_net
  $source_term disconnect
  if {$open_net ne "NULL"} {
    lift $open_net
    $target_term disconnect
    $source_term connect $open_net
    changed $open_net
  }
  $target_term connect $value_net
  changed $value_net
  note "revision bit $bit: [$value_net getName] ([llength [loads_of $value_net]] loads) from [$source getName] to [$target getName]"
}

# the places that each new cell should be near: the cells it connects, with the
# spares already chosen
set register_of {}
foreach register $eco_registers {
  lassign $register name data
  if {[lindex $data 0] eq "new"} { dict set register_of [lindex $data 1] [find_cell $name] }
}
set chosen {}
proc wanted_place {cell} {
  lassign $cell name master inputs outputs
  set points {}
  foreach {pin reference} $inputs {
    lassign $reference kind net_name
    if {$kind eq "new"} {
      foreach other $::eco_cells {
        if {[dict get [lindex $other 3] Y] eq $net_name && [dict exists $::chosen [lindex $other 0]]} {
          lappend points [centre [dict get $::chosen [lindex $other 0]]]
        }
      }
    } elseif {$kind eq "inst"} {
      lappend points [centre [find_cell $net_name]]
    }
  }
  foreach {pin net_name} $outputs {
    if {[dict exists $::register_of $net_name]} { lappend points [centre [dict get $::register_of $net_name]] }
    foreach other $::eco_cells {
      foreach {other_pin reference} [lindex $other 2] {
        if {$reference eq [list new $net_name] && [dict exists $::chosen [lindex $other 0]]} {
          lappend points [centre [dict get $::chosen [lindex $other 0]]]
        }
      }
    }
  }
  if {![llength $points]} { error "eco: [lindex $cell 0] connects no placed cell" }
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

# each new cell on the nearest free spare of its kind; a second pass takes the
# spares chosen in the first into account
proc nearest_spares {x y master count taken} {
  set ranked {}
  foreach inst [dict get $::free $master] {
    if {$inst in $taken} continue
    lassign [centre $inst] cx cy
    lappend ranked [list [expr {abs($cx - $x) + abs($cy - $y)}] $inst]
  }
  lmap entry [lrange [lsort -integer -index 0 $ranked] 0 [expr {$count - 1}]] { lindex $entry 1 }
}
foreach pass {1 2} {
  set taken {}
  set placed {}
  foreach cell $eco_cells {
    lassign $cell name master
    lassign [wanted_place $cell] x y
    if {![dict exists $free $master]} { error "eco: no free spare of $master" }
    set spare [lindex [nearest_spares $x $y $master 1 $taken] 0]
    if {$spare eq ""} { error "eco: every spare of $master is taken" }
    lappend taken $spare
    dict set placed $name $spare
    dict set wanted $name [list $x $y]
  }
  set chosen $placed
}

# a patch of a few cells takes, of the nearest spares of each kind, the set
# with the least wire: the bounding boxes of the nets that its cells connect
set nets {}
foreach cell $eco_cells {
  lassign $cell name master inputs outputs
  foreach {pin reference} $inputs {
    lassign $reference kind net_name output
    if {$kind eq "inst"} {
      dict lappend nets "$net_name/$output" [list point [centre [find_cell $net_name]]]
      dict lappend nets "$net_name/$output" [list cell $name]
    } elseif {$kind eq "new"} {
      dict lappend nets $net_name [list cell $name]
    }
  }
  foreach {pin net_name} $outputs {
    dict lappend nets $net_name [list cell $name]
    if {[dict exists $register_of $net_name]} { dict lappend nets $net_name [list point [centre [dict get $register_of $net_name]]] }
  }
}
proc wire_of {assignment} {
  set total 0
  dict for {key pins} $::nets {
    set xs {}
    set ys {}
    foreach pin $pins {
      lassign $pin kind value
      set point [expr {$kind eq "point" ? $value : [centre [dict get $assignment $value]]}]
      lappend xs [lindex $point 0]
      lappend ys [lindex $point 1]
    }
    incr total [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  }
  return $total
}
proc best_set {cells assignment} {
  if {![llength $cells]} { return [list [wire_of $assignment] $assignment] }
  set cells [lassign $cells cell]
  lassign $cell name master
  lassign [dict get $::wanted $name] x y
  set best {}
  foreach spare [nearest_spares $x $y $master $::env(ECO2_SPARE_CHOICES) [dict values $assignment]] {
    set result [best_set $cells [dict merge $assignment [list $name $spare]]]
    if {![llength $best] || [lindex $result 0] < [lindex $best 0]} { set best $result }
  }
  return $best
}
if {[llength $eco_cells] <= $::env(ECO2_SPARE_SEARCH)} {
  lassign [best_set $eco_cells {}] wire chosen
  note "spares chosen for the least wire, [format %.1f [expr {$wire / double($dbu)}]] um of bounding boxes"
}

# the spares connected: inputs off their ties and onto the logic, the output
# onto the new net
set used {}
foreach cell $eco_cells {
  lassign $cell name master inputs outputs
  set spare [dict get $chosen $name]
  lift $spare
  foreach {pin reference} $inputs {
    set iterm [$spare findITerm $pin]
    set tie_net [$iterm getNet]
    lift $tie_net
    $iterm disconnect
    changed $tie_net
    if {[lindex $reference 0] eq "tie"} {
      set kind [expr {[lindex $reference 1] ? "TIEHI" : "TIELO"}]
      set tie [nearest {*}[centre $spare] [dict get $ties [lsearch -inline -regexp $tie_kinds ^$kind]]]
      set net [[output_of $tie] getNet]
    } else {
      set net [net_of $reference]
    }
    lift $net
    $iterm connect $net
    changed $net
  }
  foreach {pin net_name} $outputs {
    set net [net_of [list new $net_name]]
    [$spare findITerm $pin] connect $net
    changed $net
  }
  lassign [dict get $wanted $name] x y
  lassign [centre $spare] sx sy
  set distance [expr {(abs($sx - $x) + abs($sy - $y)) / double($dbu)}]
  lappend used [list $master [$spare getName] $distance [dict get $group_of [$spare getName]]]
}

# each changed register keeps its cell, clock and chain and takes its new data
set dead_nets {}
foreach register $eco_registers {
  lassign $register name data
  set inst [find_cell $name]
  set iterm [$inst findITerm D]
  set old_net [$iterm getNet]
  lift $inst
  lift $old_net
  $iterm disconnect
  set net [net_of $data]
  $iterm connect $net
  changed $old_net
  changed $net
  lappend dead_nets $old_net
  note "register [$inst getName]: D from [$old_net getName] to [$net getName]"
}

# logic that only the old data input used is replaced: its output is opened
# and its inputs tied low by the nearest spare group, and the cell stays
set replaced {}
while {[llength $dead_nets]} {
  set dead_nets [lassign $dead_nets net]
  if {[llength [$net getBTerms]] || [llength [loads_of $net]]} continue
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    remove_net $net
    continue
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL|ASYNC|ICG|TIE)} [$master getName]]} continue
  lift $inst
  remove_net $net
  set tie [nearest {*}[centre $inst] $low_ties]
  set tie_net [[output_of $tie] getNet]
  lift $tie_net
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set input_net [$iterm getNet]
    lift $input_net
    $iterm disconnect
    $iterm connect $tie_net
    changed $input_net
    lappend dead_nets $input_net
  }
  changed $tie_net
  lappend replaced [list [$inst getName] [$master getName] [$tie getName]]
}

# the changed nets lose their wires and are routed again on their own, but
# for a tie's open output
set routed {}
set open {}
foreach name $changed_nets {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { lappend routed $name } else { lappend open $name }
}
foreach object $untouched {
  if {![catch {$object getName}]} { $object setDoNotTouch 1 }
}

# the report: spares used, cells replaced, nets routed again, spares left
note "spares used [llength $used], with their distance from the cells that each connects:"
note [format "  %-22s %-24s %-20s %8s" kind instance group um]
foreach entry $used {
  lassign $entry master spare distance group
  note [format "  %-22s %-24s %-20s %8.2f" $master $spare $group $distance]
}
if {[llength $replaced]} {
  note "cells replaced [llength $replaced], each with its inputs on a spare tie:"
  foreach entry $replaced { note "  [join $entry {  }]" }
} else {
  note "cells replaced 0"
}
note "nets removed [llength $removed_nets][expr {[llength $removed_nets] ? ": [join $removed_nets {, }]" : ""}]"
note "nets to route [llength $routed]: [join $routed {, }]"
if {[llength $open]} { note "outputs left open on [join $open {, }]" }
set left {}
dict for {master insts} $free {
  foreach inst $insts {
    if {[lsearch -exact -index 1 $used [$inst getName]] < 0} { dict incr left [dict get $group_of [$inst getName]] }
  }
}
set out [open $build/reports/eco2_spares_left.txt w]
puts $out [format "%-24s %s" group "free logic spares"]
foreach group [lsort -dictionary [dict keys $left]] { puts $out [format "%-24s %d" $group [dict get $left $group]] }
close $out
set counts [lsort -integer -unique [dict values $left]]
note "spare groups [dict size $left], free logic spares a group [join $counts { or }]"
foreach group [lsort -unique [lmap entry $used { lindex $entry 3 }]] {
  note "  group of $group: [dict get $left $group] free"
}
close $report

set out [open $build/eco/changed_nets.txt w]
puts $out [join $routed \n]
close $out
set out [open $build/eco/spares_used.txt w]
foreach entry $used { puts $out [lrange $entry 0 1] }
foreach tie [lsort -unique [lmap entry $replaced { lindex $entry 2 }]] {
  puts $out [list [[[$block findInst $tie] getMaster] getName] $tie]
}
close $out

write_db $build/eco2_1_edit.odb
write_def $build/eco2_1_edit.def
