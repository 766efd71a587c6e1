# each clock gate against its bank: the registers behind it, and its distance
# from their middle and from the farthest of them
set block [ord::get_db_block]
set out [open $build/reports/$stage.gates.txt w]
puts $out [format "%-60s %6s %9s %9s" gate registers "middle um" "far um"]

proc gate_registers {net} {
  set registers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] || [string match INV* $master]} {
      lappend registers {*}[gate_registers [[$inst findITerm Y] getNet]]
    } elseif {![string match ICG* $master]} {
      lappend registers $inst
    }
  }
  return $registers
}

# spare gates have no output net and are counted apart
set worst 0.0
set spare_gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  if {[string match $::env(SPARE_PREFIX)* [$inst getName]]} {
    incr spare_gates
    continue
  }
  set registers [gate_registers [[$inst findITerm GCLK] getNet]]
  if {![llength $registers]} continue
  lassign [$inst getLocation] gate_x gate_y
  set sum_x 0.0
  set sum_y 0.0
  set far 0.0
  foreach register $registers {
    lassign [$register getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    set far [expr {max($far, abs($x - $gate_x) + abs($y - $gate_y))}]
  }
  set middle [expr {abs($sum_x / [llength $registers] - $gate_x) + abs($sum_y / [llength $registers] - $gate_y)}]
  set worst [expr {max($worst, $middle)}]
  puts $out [format "%-60s %6d %9.1f %9.1f" [$inst getName] [llength $registers] \
    [ord::dbu_to_microns [expr {round($middle)}]] [ord::dbu_to_microns [expr {round($far)}]]]
}
puts $out [format "farthest gate from the middle of its bank: %.1f um" [ord::dbu_to_microns [expr {round($worst)}]]]
puts $out "spare gates: $spare_gates"
close $out
