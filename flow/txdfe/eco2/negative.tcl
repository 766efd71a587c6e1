# damaged copies of the ECO's final layout, one for each fault that check.tcl
# must catch
read_db $::env(ECO2_CHECK_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set out $::env(ECO2_NEGATIVE_DIR)
set file [open $::env(ECO2_SPARES_USED)]
set used [split [string trim [read $file]] \n]
close $file
proc output_of {inst} {
  foreach iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
}

# a used spare that has lost its prefix
set spare [$block findInst [lindex $used 0 1]]
set name [$spare getName]
$spare rename [string map [list $::env(SPARE_PREFIX) eco2_] $name]
write_db $out/renamed.odb
$spare rename $name

# a used spare's connections on a free spare of another kind with the same
# pins, which also takes its name
proc signal_pins {inst} {
  lsort [lmap iterm [$inst getITerms] {
    expr {[[$iterm getMTerm] getSigType] in {POWER GROUND} ? [continue] : [[$iterm getMTerm] getName]}
  }]
}
proc move_connections {from to} {
  foreach iterm [$from getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set other [$to findITerm [[$iterm getMTerm] getName]]
    $iterm disconnect
    if {[$other getNet] ne "NULL"} { $other disconnect }
    $other connect $net
  }
}
set swapped 0
foreach line $used {
  set inst [$block findInst [lindex $line 1]]
  foreach other [$block getInsts] {
    if {![string match $::env(SPARE_PREFIX)* [$other getName]] || [$other getMaster] eq [$inst getMaster]} continue
    if {[signal_pins $other] ne [signal_pins $inst] || [[output_of $other] getNet] ne "NULL"} continue
    set name [$inst getName]
    set other_name [$other getName]
    set held {}
    foreach iterm [$other getITerms] { if {[$iterm isInputSignal]} { dict set held [[$iterm getMTerm] getName] [$iterm getNet] } }
    move_connections $inst $other
    $inst rename eco2_negative_spare
    $other rename $name
    write_db $out/kind.odb
    $other rename $other_name
    $inst rename $name
    move_connections $other $inst
    dict for {pin net} $held { [$other findITerm $pin] connect $net }
    set swapped 1
    break
  }
  if {$swapped} break
}
if {!$swapped} { error "no free spare of another kind has the pins of a used one" }

# an unused spare that drives the net of a used one
set used_names [lmap line $used { lindex $line 1 }]
set net [[output_of [$block findInst [lindex $used_names 0]]] getNet]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match $::env(SPARE_PREFIX)* [$inst getName]] || [$inst getName] in $used_names} continue
  if {![regexp {^(INV|BUF)} $master] || [[output_of $inst] getNet] ne "NULL"} continue
  [output_of $inst] connect $net
  write_db $out/live.odb
  [output_of $inst] disconnect
  break
}

# revision bit 0: its low tie a site away, then its loads on the other tie
set pair {}
foreach inst [$block getInsts] {
  if {[regexp {g_bit\\?\[0\\?\]\.u_(high|low)$} [$inst getName] -> kind]} { dict set pair $kind $inst }
}
if {[dict size $pair] != 2} { error "no tie pair of revision bit 0" }
set low [dict get $pair low]
set status [$low getPlacementStatus]
lassign [$low getLocation] x y
set site [[[lindex [$block getRows] 0] getSite] getWidth]
$low setPlacementStatus PLACED
$low setLocation [expr {$x + $site}] $y
write_db $out/apart.odb
$low setLocation $x $y
$low setPlacementStatus $status

foreach {from to} [list [dict get $pair high] $low $low [dict get $pair high]] {
  set source [[output_of $from] getNet]
  if {$source eq "NULL"} continue
  set loads {}
  foreach iterm [$source getITerms] { if {[$iterm isInputSignal]} { lappend loads $iterm } }
  if {![llength $loads]} continue
  set target [[output_of $to] getNet]
  if {$target eq "NULL"} {
    set target [odb::dbNet_create $block eco2_negative_bit0]
    [output_of $to] connect $target
  }
  foreach load $loads {
    $load disconnect
    $load connect $target
  }
  write_db $out/bit.odb
  break
}
