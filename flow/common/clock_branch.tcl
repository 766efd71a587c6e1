# whether a clock net lies behind a clock gate, traced up through the tree's
# buffers and inverters to the gate or the clock port
proc behind_gate {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return 0 }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} { return 1 }
    if {![string match BUF* $master] && ![string match INV* $master]} { return 0 }
    set net [[$inst findITerm A] getNet]
  }
  return 0
}
