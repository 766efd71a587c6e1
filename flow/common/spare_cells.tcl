# spare groups of the design: census, used spares and distances, shared by the
# flow's stages and the floorplan check

proc spare_group_index {name} {
  if {[regexp "^$::env(SPARE_PREFIX)g(\\d+)_" $name -> index]} { return $index }
  return ""
}

proc spare_is_tie {inst} {
  expr {[[$inst getMaster] getType] in {CORE_TIEHIGH CORE_TIELOW}}
}

# groups by index, each a list of its instances; a spare outside any group is
# listed under "none"
proc spare_groups {block} {
  set groups {}
  foreach inst [$block getInsts] {
    if {![string match $::env(SPARE_PREFIX)* [$inst getName]]} continue
    set index [spare_group_index [$inst getName]]
    dict lappend groups [expr {$index eq "" ? "none" : $index}] $inst
  }
  return $groups
}

# kinds and counts against the group of the platform settings
proc spare_census {groups} {
  set wanted {}
  foreach entry $::env(SPARE_GROUP) {
    lassign [split $entry :] master count
    dict set wanted $master $count
  }
  set kinds {}
  set incomplete {}
  set cells 0
  dict for {index insts} $groups {
    set found {}
    foreach inst $insts {
      dict incr found [[$inst getMaster] getName]
      dict incr kinds [[$inst getMaster] getName]
      incr cells
    }
    if {$index eq "none" || [lsort -stride 2 $found] ne [lsort -stride 2 $wanted]} { lappend incomplete $index }
  }
  return [list groups [llength [lsearch -all -inline -not [dict keys $groups] none]] cells $cells kinds $kinds \
    incomplete $incomplete]
}

# a spare is used once an output drives a load, or an input (a clock pin among
# them) hangs on anything but its own group's tie cells; the spares that an ECO
# names in the file SPARES_USED, last word of each line, may be
proc spares_used {} {
  if {![info exists ::env(SPARES_USED)] || $::env(SPARES_USED) eq ""} { return {} }
  set file [open $::env(SPARES_USED)]
  set names [lmap line [split [string trim [read $file]] \n] { lindex $line end }]
  close $file
  return $names
}

proc spare_faults {groups} {
  set used [spares_used]
  set faults {}
  dict for {index insts} $groups {
    if {$index eq "none"} {
      foreach inst $insts { lappend faults "[$inst getName] belongs to no group" }
      continue
    }
    foreach inst $insts {
      if {[$inst getName] in $used} continue
      set tie [spare_is_tie $inst]
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set pin "[$inst getName]/[[$iterm getMTerm] getName]"
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
          if {$net eq "NULL"} continue
          if {[llength [$net getBTerms]]} { lappend faults "$pin drives port [[lindex [$net getBTerms] 0] getName]" }
          foreach load [$net getITerms] {
            if {$load eq $iterm} continue
            set other [$load getInst]
            if {!$tie || [spare_group_index [$other getName]] ne $index || ![$load isInputSignal]} {
              lappend faults "$pin drives [$other getName]/[[$load getMTerm] getName]"
            }
          }
          continue
        }
        if {$net eq "NULL"} {
          lappend faults "$pin is open"
          continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![spare_is_tie [$driver getInst]] ||
            [spare_group_index [[$driver getInst] getName]] ne $index} {
          lappend faults "$pin is on net [$net getName]"
        }
      }
    }
  }
  return $faults
}

# each unit's farthest cell from the middle of its nearest group, in um, as
# unit, cells, farthest and cell name; units are the first part of the cell
# names, and "every cell" covers the unnamed logic too
proc spare_distances {block groups} {
  set middles {}
  dict for {index insts} $groups {
    if {$index eq "none"} continue
    set x0 Inf; set y0 Inf; set x1 -Inf; set y1 -Inf
    foreach inst $insts {
      set box [$inst getBBox]
      set x0 [expr {min($x0, [$box xMin])}]
      set y0 [expr {min($y0, [$box yMin])}]
      set x1 [expr {max($x1, [$box xMax])}]
      set y1 [expr {max($y1, [$box yMax])}]
    }
    lappend middles [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]
  }
  if {![llength $middles]} { return {} }

  set far {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || ![$inst isPlaced]} continue
    set name [$inst getName]
    if {[string match $::env(SPARE_PREFIX)* $name]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set nearest Inf
    foreach {group_x group_y} $middles {
      set nearest [expr {min($nearest, abs($x - $group_x) + abs($y - $group_y))}]
    }
    set units [list "every cell"]
    if {[string first . $name] > 0} { lappend units [lindex [split $name .] 0] }
    foreach unit $units {
      if {![dict exists $far $unit]} { dict set far $unit [list 0 0 ""] }
      lassign [dict get $far $unit] count distance cell
      incr count
      if {$nearest > $distance} { set distance $nearest; set cell $name }
      dict set far $unit [list $count $distance $cell]
    }
  }
  set rows {}
  dict for {unit entry} $far {
    lassign $entry count distance cell
    lappend rows [list $unit $count [ord::dbu_to_microns [expr {round($distance)}]] $cell]
  }
  return [lsort -index 0 $rows]
}
