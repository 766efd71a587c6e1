# station b's symbol word leaves through one driver for each partition that it
# feeds, and the drivers stand in the station's region. Synthesis gives each
# bit one inverter after the register's QN for both partitions 2 and 5, which
# global placement put between them at the hub's west edge, 190 um east of the
# station; from there the branch to partition 2 climbed the east channel

proc split_driver {block inst prefix} {
  set input ""
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
    if {[$iterm isOutputSignal]} { set output $iterm } elseif {[$iterm isInputSignal]} { lappend input $iterm }
  }
  if {[llength $input] != 1 || $output eq ""} { return 0 }
  set out_net [$output getNet]
  if {[llength [$out_net getBTerms]]} { return 0 }

  # the loads by partition; the station's own logic stays on the first driver
  set branches {}
  set others 0
  foreach iterm [$out_net getITerms] {
    if {$iterm eq $output} continue
    set load [$iterm getInst]
    if {[[$load getMaster] isBlock]} { dict lappend branches [$load getName] $iterm } else { incr others }
  }
  if {[dict size $branches] < 2} { return 0 }

  set in_net [[lindex $input 0] getNet]
  set in_pin [[[lindex $input 0] getMTerm] getName]
  set out_pin [[$output getMTerm] getName]
  set master [$inst getMaster]
  set name [string trimleft [string map {/ _ . _ \[ _ \] {}} [$out_net getName]] _]
  dict for {partition iterms} $branches {
    set driver [odb::dbInst_create $block $master ${prefix}_${partition}_$name]
    set net [odb::dbNet_create $block ${prefix}_${partition}_${name}_net]
    [$driver findITerm $in_pin] connect $in_net
    [$driver findITerm $out_pin] connect $net
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $net
    }
  }
  if {!$others} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out_net
  }
  return [dict size $branches]
}

set block [ord::get_db_block]
set registers {}
foreach inst [$block getInsts] {
  if {[string match u_sta_b_sym.* [$inst getName]] && [[$inst getMaster] isSequential]} { lappend registers $inst }
}
if {![llength $registers]} { error "station b: no symbol register" }

set split 0
set drivers 0
foreach register $registers {
  foreach iterm [$register getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {$load eq $iterm || ![$load isInputSignal]} continue
      set inst [$load getInst]
      if {[[$inst getMaster] isBlock] || [[$inst getMaster] isSequential]} continue
      set count [split_driver $block $inst u_sta_b_drive]
      if {$count} {
        incr split
        incr drivers $count
      }
    }
  }
}
if {!$split} { error "station b: no symbol driver feeds two partitions" }
global_connect
puts "station b: $split symbol drivers split into $drivers, one for each partition"
