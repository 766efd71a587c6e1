set build $::env(BUILD_DIR)
read_db $::env(ECO2_START_DB)
source $build/eco/patch.tcl

set db [ord::get_db]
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
# again at the end, so that later stages keep them as the release did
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

proc net_of {reference} {
  set block [ord::get_db_block]
  lassign $reference kind name pin
  switch $kind {
    inst {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $name]] }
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

proc find_register {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $name]] }
  if {$inst eq "NULL"} { error "eco: no register $name" }
  return $inst
}

# revision bits: the changed bit's loads go from one tie of its pair to the
# other, whose open output gets a net of its own
foreach move $eco_revision {
  lassign $move bit from to
  set source [$block findInst $from]
  set target [$block findInst $to]
  if {$source eq "NULL" || $target eq "NULL"} { error "eco: revision bit $bit has no cells $from and $to" }
  lift $source
  lift $target
  set old_net [[output_of $source] getNet]
  lift $old_net
  set output [output_of $target]
  set new_net [$output getNet]
  if {$new_net eq "NULL"} {
    set new_net [odb::dbNet_create $block "eco2_revision_$bit"]
    $output connect $new_net
  }
  set loads [loads_of $old_net]
  foreach load $loads {
    $load disconnect
    $load connect $new_net
  }
  changed $new_net
  remove_net $old_net
  note "revision bit $bit: [llength $loads] loads from [$source getName] to [$target getName] on [$new_net getName]"
}

# the places that each new cell should be near: the cells it connects, with the
# spares already chosen
set register_of {}
foreach register $eco_registers {
  lassign $register name data
  if {[lindex $data 0] eq "new"} { dict set register_of [lindex $data 1] [find_register $name] }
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
      set inst [[ord::get_db_block] findInst $net_name]
      if {$inst eq "NULL"} { set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $net_name]] }
      lappend points [centre $inst]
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
foreach pass {1 2} {
  set taken {}
  set placed {}
  foreach cell $eco_cells {
    lassign $cell name master
    lassign [wanted_place $cell] x y
    if {![dict exists $free $master]} { error "eco: no free spare of $master" }
    set candidates {}
    foreach inst [dict get $free $master] { if {$inst ni $taken} { lappend candidates $inst } }
    if {![llength $candidates]} { error "eco: every spare of $master is taken" }
    set spare [nearest $x $y $candidates]
    lappend taken $spare
    dict set placed $name $spare
    dict set wanted $name [list $x $y]
  }
  set chosen $placed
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
  set inst [find_register $name]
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

# the changed nets lose their wires and are routed again on their own
foreach name $changed_nets {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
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
note "cells replaced [llength $replaced], each with its inputs on a spare tie:"
foreach entry $replaced { note "  [join $entry {  }]" }
note "nets removed [llength $removed_nets]: [join $removed_nets {, }]"
note "nets to route [llength $changed_nets]: [join $changed_nets {, }]"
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
puts $out [join $changed_nets \n]
close $out
set out [open $build/eco/spares_used.txt w]
foreach entry $used { puts $out [lrange $entry 0 1] }
close $out

write_db $build/eco2_1_edit.odb
write_def $build/eco2_1_edit.def
