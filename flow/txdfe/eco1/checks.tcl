# the ECO's own checks on a database, each a proc that returns its faults

# every new cell stands inside the region
proc eco_outside_region {cells region_name} {
  set block [ord::get_db_block]
  foreach region [$block getRegions] { if {[$region getName] eq $region_name} { set area [lindex [$region getBoundaries] 0] } }
  set faults {}
  foreach name $cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend faults "$name is missing"
      continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$area xMin] || [$box xMax] > [$area xMax] || [$box yMin] < [$area yMin] || [$box yMax] > [$area yMax]} {
      lappend faults "$name lies outside $region_name"
    }
  }
  return $faults
}

# a register's clock, traced back to the clk port through buffers only; a
# clock gate or any other cell on the way is a fault
proc eco_clock_trace {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  set net [[$inst findITerm CLK] getNet]
  set path {}
  while {1} {
    set driver NULL
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
    if {$driver eq "NULL"} {
      if {[lmap bterm [$net getBTerms] { $bterm getName }] ne "clk"} {
        return [list "clock of $name ends at [$net getName] without the clk port"]
      }
      break
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return [list "clock of $name passes [$cell getName] ($master)"]
    }
    lappend path [$cell getName]
    foreach iterm [$cell getITerms] { if {[$iterm isInputSignal]} { set net [$iterm getNet] } }
  }
  puts "clock trace: $name <- [join $path { <- }] <- clk ([llength $path] buffers)"
  return {}
}
