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

# a used spare of another kind with the same pins and width
set swapped 0
foreach line $used {
  lassign $line kind name
  set inst [$block findInst $name]
  set master [$inst getMaster]
  foreach entry $::env(SPARE_GROUP) {
    set other [$db findMaster [lindex [split $entry :] 0]]
    if {$other eq $master || [$other getWidth] != [$master getWidth]} continue
    if {[lsort [lmap term [$other getMTerms] { $term getName }]] ne [lsort [lmap term [$master getMTerms] { $term getName }]]} continue
    $inst setDoNotTouch 0
    $inst swapMaster $other
    write_db $out/kind.odb
    $inst swapMaster $master
    set swapped 1
    break
  }
  if {$swapped} break
}
if {!$swapped} { error "no used spare has a kind of the same pins and width" }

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
lassign [$low getLocation] x y
set site [[[lindex [$block getRows] 0] getSite] getWidth]
$low setLocation [expr {$x + $site}] $y
write_db $out/apart.odb
$low setLocation $x $y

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
