# the ECO's own checks on a layout: the spares that it used, and the revision
# field's tie pairs
read_db $::env(ECO2_CHECK_DB)
set block [ord::get_db_block]
set prefix $::env(SPARE_PREFIX)
set faults {}

proc live {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach other [[$iterm getNet] getITerms] { if {[$other isInputSignal]} { return 1 } }
  }
  return 0
}

# every spare that the ECO used is a spare of the kind that the patch names,
# and drives its loads; no other spare but the ties drives anything
set kinds {}
foreach entry $::env(SPARE_GROUP) { lappend kinds [lindex [split $entry :] 0] }
set used {}
set file [open $::env(ECO2_SPARES_USED)]
foreach line [split [string trim [read $file]] \n] {
  lassign $line kind name
  dict set used $name $kind
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend faults "spare $name is missing"
    continue
  }
  set master [[$inst getMaster] getName]
  if {![string match $prefix* $name]} { lappend faults "$name is no spare" }
  if {$kind ni $kinds} { lappend faults "$name: $kind is no spare kind" }
  if {$master ne $kind} { lappend faults "$name is a $master, not a $kind" }
  if {![live $inst]} { lappend faults "$name drives nothing" }
}
close $file
if {![dict size $used]} { lappend faults "the ECO used no spare" }
foreach net [$block getNets] {
  if {![string match eco2_net* [$net getName]]} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && ![dict exists $used [[$iterm getInst] getName]]} {
      lappend faults "[$net getName] is driven by [[$iterm getInst] getName], no spare that the ECO used"
    }
  }
}
set spares 0
foreach inst [$block getInsts] {
  if {![string match $prefix* [$inst getName]]} continue
  incr spares
  if {[regexp {^TIE(HI|LO)} [[$inst getMaster] getName]]} continue
  if {[live $inst] && ![dict exists $used [$inst getName]]} { lappend faults "spare [$inst getName] drives logic" }
}

# each revision bit: its two ties abut in one row, and exactly one of them
# drives the read logic, the high one where the revision's bit is 1
set pairs {}
foreach inst [$block getInsts] {
  if {[regexp {^(.*)g_bit\\?\[(\d+)\\?\]\.u_(high|low)$} [$inst getName] -> path bit kind]} {
    dict set pairs $bit $kind $inst
  }
}
if {![dict size $pairs]} { lappend faults "no revision tie pair found" }
set revision [expr {$::env(ECO2_REVISION)}]
set value 0
dict for {bit pair} $pairs {
  if {![dict exists $pair high] || ![dict exists $pair low]} {
    lappend faults "revision bit $bit has no pair"
    continue
  }
  set high [[dict get $pair high] getBBox]
  set low [[dict get $pair low] getBBox]
  if {[$high yMin] != [$low yMin] || ([$high xMax] != [$low xMin] && [$low xMax] != [$high xMin])} {
    lappend faults "revision bit $bit: its ties do not abut"
  }
  set driving {}
  foreach kind {high low} { if {[live [dict get $pair $kind]]} { lappend driving $kind } }
  if {[llength $driving] != 1} {
    lappend faults "revision bit $bit: [llength $driving] ties drive the read logic"
  } elseif {$driving eq "high"} {
    set value [expr {$value | (1 << $bit)}]
  }
}
if {[dict size $pairs] && $value != $revision} {
  lappend faults [format "revision reads 0x%02X, not 0x%02X" $value $revision]
}

foreach fault $faults { puts "FAIL: $fault" }
if {[llength $faults]} { exit 1 }
puts [format "pass: %d spares used of %d, each of its kind; %d revision pairs abut and read 0x%02X" \
  [dict size $used] $spares [dict size $pairs] $value]
