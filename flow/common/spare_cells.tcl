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

# a group's masters and counts from its setting, MASTER:COUNT each
proc spare_wanted {setting} {
  set wanted {}
  foreach entry $setting {
    lassign [split $entry :] master count
    dict set wanted $master $count
  }
  return $wanted
}

# a level with SPARE_BUS_GROUP also has groups of spare repeaters for its
# buses, told from the units' groups by a master that only they hold
proc spare_bus_masters {} {
  if {![info exists ::env(SPARE_BUS_GROUP)]} { return {} }
  set unit [dict keys [spare_wanted $::env(SPARE_GROUP)]]
  lmap master [dict keys [spare_wanted $::env(SPARE_BUS_GROUP)]] { if {$master in $unit} continue; set master }
}

proc spare_is_bus_group {insts} {
  set masters [spare_bus_masters]
  foreach inst $insts {
    if {[[$inst getMaster] getName] in $masters} { return 1 }
  }
  return 0
}

# kinds and counts against the group of the platform settings, and the bus
# repeaters' groups against theirs
proc spare_census {groups} {
  set wanted [spare_wanted $::env(SPARE_GROUP)]
  set bus_wanted [expr {[info exists ::env(SPARE_BUS_GROUP)] ? [spare_wanted $::env(SPARE_BUS_GROUP)] : {}}]
  set kinds {}
  set incomplete {}
  set cells 0
  set bus_kinds {}
  set bus_groups 0
  set bus_cells 0
  dict for {index insts} $groups {
    set found {}
    if {$index ne "none" && [spare_is_bus_group $insts]} {
      foreach inst $insts {
        dict incr found [[$inst getMaster] getName]
        dict incr bus_kinds [[$inst getMaster] getName]
        incr bus_cells
      }
      incr bus_groups
      if {[lsort -stride 2 $found] ne [lsort -stride 2 $bus_wanted]} { lappend incomplete $index }
      continue
    }
    foreach inst $insts {
      dict incr found [[$inst getMaster] getName]
      dict incr kinds [[$inst getMaster] getName]
      incr cells
    }
    if {$index eq "none" || [lsort -stride 2 $found] ne [lsort -stride 2 $wanted]} { lappend incomplete $index }
  }
  set unit_groups [expr {[llength [lsearch -all -inline -not [dict keys $groups] none]] - $bus_groups}]
  return [list groups $unit_groups cells $cells kinds $kinds incomplete $incomplete \
    bus_groups $bus_groups bus_cells $bus_cells bus_kinds $bus_kinds]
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
# names, and "every cell" covers the unnamed logic too. The bus repeaters'
# groups hold no logic, so they count for no unit
proc spare_distances {block groups} {
  set middles {}
  dict for {index insts} $groups {
    if {$index eq "none" || [spare_is_bus_group $insts]} continue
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

# the partition-to-top buses: the station cells (SPARE_BUS_STATIONS), and the
# buffers and inverters on every net that joins, through buffers and
# inverters only, a partition's bus pin (SPARE_BUS_PINS) or a station
# register's data pin. Each stands under its bus, the name of the pin group or
# station (sym, smp, free and so on); a chain that joins two takes the first
# by name
proc spare_bus_objects {block} {
  set partition [expr {[info exists ::env(PARTITION)] ? $::env(PARTITION) : ""}]
  set stations {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getType] ne "CORE" || [string match $::env(SPARE_PREFIX)* $name]} continue
    foreach pattern $::env(SPARE_BUS_STATIONS) {
      if {[string match $pattern $name]} {
        set bus [lindex [split $name .] 0]
        regexp {_([a-z]+)[0-9_]*$} $bus -> bus
        dict set stations $inst $bus
        break
      }
    }
  }

  # the bus of each net that a bus pin or a station register's data pin is on
  set seeds {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq $partition} {
      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        foreach pattern $::env(SPARE_BUS_PINS) {
          if {[string match $pattern $pin]} {
            dict lappend seeds $net [lindex [split $pin _] 0]
            break
          }
        }
      }
    } elseif {[dict exists $stations $inst] && [regexp {^(SDF|DFF)} [$master getName]]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [[$iterm getMTerm] getName] ni {D Q QN}} continue
        dict lappend seeds $net [dict get $stations $inst]
      }
    }
  }

  set repeaters {}
  set seen {}
  dict for {start buses} $seeds {
    if {[dict exists $seen $start]} continue
    set queue [list $start]
    dict set seen $start 1
    set chain {}
    while {[llength $queue]} {
      set queue [lassign $queue net]
      if {[dict exists $seeds $net]} { lappend buses {*}[dict get $seeds $net] }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] || [string match $::env(SPARE_PREFIX)* [$inst getName]] ||
            [dict exists $stations $inst] || [dict exists $chain $inst]} continue
        dict set chain $inst 1
        foreach other [$inst getITerms] {
          set next [$other getNet]
          if {$next eq "NULL" || [$next getSigType] ne "SIGNAL" || [dict exists $seen $next]} continue
          dict set seen $next 1
          lappend queue $next
        }
      }
    }
    set bus [lindex [lsort $buses] 0]
    foreach inst [dict keys $chain] { dict set repeaters $inst $bus }
  }
  return [list stations $stations repeaters $repeaters]
}

# each bus's repeaters and stations, with the farthest from the nearest spare
# buffer of SPARE_BUS_BUFFER in a bus repeaters' group (x plus y, um, between
# cell middles): rows of bus, kind, cells, farthest and cell name, the worst
# of all last under "every bus"; no spare buffer gives Inf
proc spare_bus_distances {block groups} {
  set spares {}
  dict for {index insts} $groups {
    if {$index eq "none" || ![spare_is_bus_group $insts]} continue
    foreach inst $insts {
      if {[[$inst getMaster] getName] ne $::env(SPARE_BUS_BUFFER)} continue
      set box [$inst getBBox]
      lappend spares [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
    }
  }

  set objects [spare_bus_objects $block]
  set far {}
  foreach {kind label} {repeaters repeater stations station} {
    dict for {inst bus} [dict get $objects $kind] {
      if {![$inst isPlaced]} continue
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
      set nearest Inf
      foreach {spare_x spare_y} $spares {
        set nearest [expr {min($nearest, abs($x - $spare_x) + abs($y - $spare_y))}]
      }
      foreach key [list "$bus $label" "every bus"] {
        if {![dict exists $far $key]} { dict set far $key [list 0 -1 ""] }
        lassign [dict get $far $key] count distance cell
        incr count
        if {$nearest > $distance} { set distance $nearest; set cell [$inst getName] }
        dict set far $key [list $count $distance $cell]
      }
    }
  }
  set rows {}
  foreach key [concat [lsort [lsearch -all -inline -not [dict keys $far] "every bus"]] [list "every bus"]] {
    if {![dict exists $far $key]} continue
    lassign [dict get $far $key] count distance cell
    set distance [expr {$distance == Inf ? Inf : [ord::dbu_to_microns [expr {round($distance)}]]}]
    lappend rows [list {*}[expr {$key eq "every bus" ? [list "every bus" ""] : $key}] $count $distance $cell]
  }
  return $rows
}
