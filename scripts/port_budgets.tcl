# port budgets of the partition in one mode, against its own timing and the flat
# timing of every placement; a group without a path fails
# environment: PORT_BUDGETS, MODE, SDC, PARTITION_SDC, DESIGN_TOP, PARTITION,
# TOP_NETLIST, TOP_SPEF, PARTITION_NETLIST, PARTITION_SPEF, LIB_FILES,
# FAST_LIB_FILES, SRAM_LIB_FILES

set table_file $::env(PORT_BUDGETS)
set partition_file [file rootname $table_file].partition.txt
set mode $::env(MODE)
set groups {sym_ cw_ tim_ smp_ sts_ scan_}
set corners {slow fast}
set columns "%-6s %-11s %-9s %-9s %9s %9s %9s %9s"

# worst slack in ps of the paths from, to or through the objects, one scene
# and side, or "none"
proc worst {side scene key objects} {
  set paths [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1 $key $objects]
  if {![llength $paths]} { return none }
  format %.1f [tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]]
}

# the worse of the group's inputs and outputs in each scene, setup then hold;
# a direction with ports and no path is a miss
proc group_slacks {label in_key in_objects out_key out_objects} {
  set result {}
  foreach side {max min} {
    foreach scene $::corners {
      set values {}
      foreach key [list $in_key $out_key] objects [list $in_objects $out_objects] direction {inputs outputs} {
        if {![llength $objects]} continue
        set value [worst $side $scene $key $objects]
        if {$value eq "none"} {
          lappend ::misses "$label: no $side path of the $direction in $scene"
        } else {
          lappend values $value
        }
      }
      lappend result [expr {[llength $values] ? [format %.1f [tcl::mathfunc::min {*}$values]] : "none"}]
    }
  }
  return $result
}

proc read_libraries {} {
  foreach lib [lsort -unique [concat $::env(LIB_FILES) $::env(FAST_LIB_FILES) $::env(SRAM_LIB_FILES)]] { read_liberty $lib }
}

proc define_scenes {parasitics} {
  foreach corner $::corners libs [list $::env(LIB_FILES) $::env(FAST_LIB_FILES)] {
    define_scene $corner -mode default -liberty [concat $libs $::env(SRAM_LIB_FILES)] -spef $parasitics
  }
}

set misses {}

# the partition alone, in a session of its own that writes its lines to
# partition_file; a second design linked into one session keeps the first
# one's scenes and parasitics
if {[info exists ::env(PORT_BUDGETS_PARTITION)]} {
  read_libraries
  read_verilog $::env(PARTITION_NETLIST)
  link_design $::env(PARTITION)
  read_spef -name own $::env(PARTITION_SPEF)
  define_scenes own
  set ::clock_tree_built 1
  read_sdc $::env(PARTITION_SDC)
  set_propagated_clock [all_clocks]

  # budgets as the constraints resolve them, min and max of each port
  set resolved [file rootname $table_file].sdc
  write_sdc -no_timestamp $resolved
  set delays {}
  set in [open $resolved]
  foreach line [split [read $in] \n] {
    if {[regexp {^set_(input|output)_delay (\S+) .* -(min|max) .*\[get_ports \{(\S+)\}\]$} $line -> direction delay side port]} {
      dict lappend delays [list [string range $port 0 [string first _ $port]] $direction $side] [format %.0f $delay]
    }
  }
  close $in
  file delete $resolved

  set out [open $partition_file w]
  puts $out [format %.0f [get_property [get_clocks clk] period]]
  foreach group $groups {
    set in_ports [get_ports -quiet -filter "direction == input" ${group}*]
    set out_ports [get_ports -quiet -filter "direction == output" ${group}*]
    if {![llength $in_ports] && ![llength $out_ports]} { lappend misses "$group: no port"; continue }
    set budget {}
    foreach direction {input output} {
      set values [lmap side {min max} {
        set key [list $group $direction $side]
        expr {[dict exists $delays $key] ? [join [lsort -unique -integer [dict get $delays $key]] ,] : "-"}
      }]
      lappend budget [join $values /]
    }
    puts $out [list $group own {*}$budget {*}[group_slacks "$group own" -from $in_ports -to $out_ports]]
  }
  foreach miss $misses { puts $out "FAIL: $miss" }
  close $out
  exit
}

set inputs {SDC PARTITION_SDC TOP_NETLIST TOP_SPEF PARTITION_NETLIST PARTITION_SPEF}
set files [lmap name $inputs { set ::env($name) }]
lappend files {*}$::env(LIB_FILES) {*}$::env(FAST_LIB_FILES) {*}$::env(SRAM_LIB_FILES)
foreach file $files {
  if {![file exists $file]} { error "no file $file" }
}
file mkdir [file dirname $table_file]
file delete $table_file $partition_file

# the partition's session runs beside this one
set partition_log [file rootname $table_file].partition.log
set ::env(PORT_BUDGETS_PARTITION) 1
set partition_session [open |[list [info nameofexecutable] -no_splash -exit [info script] >& $partition_log] w]
unset ::env(PORT_BUDGETS_PARTITION)

# both levels flat, read as in the flat timing
read_libraries
read_verilog $::env(PARTITION_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design $::env(DESIGN_TOP)
set partitions [lsort -dictionary [lmap cell [get_cells -filter "ref_name == $::env(PARTITION)"] { get_full_name $cell }]]
if {![llength $partitions]} { error "no instance of $::env(PARTITION) in $::env(DESIGN_TOP)" }
read_spef -name routed $::env(TOP_SPEF)
foreach instance $partitions { read_spef -name routed -path $instance $::env(PARTITION_SPEF) }
define_scenes routed
report_parasitic_annotation -name routed
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set srams [get_lib_cells -quiet {*/fakeram*}]
if {[llength $srams]} {
  set_timing_derate -early 0.90 -cell_delay $srams
  set_timing_derate -late 1.10 -cell_delay $srams
}
foreach corner $corners {
  puts [format "flat %s %s setup wns %.1f ps hold wns %.1f ps" $mode $corner [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]]
}

# the partition's lines first, with its budgets for the placements' lines
if {[catch {close $partition_session} message]} {
  puts [exec tail -20 $partition_log]
  error "the partition's session failed, see $partition_log"
}
set in [open $partition_file]
set lines [split [string trim [read $in]] \n]
close $in
set period [lindex $lines 0]
set rows {}
foreach line [lrange $lines 1 end] {
  if {[regexp {^FAIL: (.*)$} $line -> miss]} { lappend misses $miss; continue }
  dict lappend rows [lindex $line 0] $line
}
if {![dict size $rows]} { error "no line from the partition's session in $partition_file" }

dict for {group own} $rows {
  set budget [lrange [lindex $own 0] 2 3]
  foreach instance $partitions {
    set in_pins [get_pins -quiet -filter "direction == input" $instance/${group}*]
    set out_pins [get_pins -quiet -filter "direction == output" $instance/${group}*]
    if {![llength $in_pins] && ![llength $out_pins]} { lappend misses "$group $instance: no pin" }
    dict lappend rows $group [list $group $instance {*}$budget {*}[group_slacks "$group $instance" -through $in_pins -through $out_pins]]
  }
}

set out [open $table_file.new w]
puts $out "# $mode: budgets in ps (min/max) against a period of $period ps; slack in ps, setup slow and fast, hold slow and fast"
puts $out [format $columns group placement input output setup_ss setup_ff hold_ss hold_ff]
dict for {group lines} $rows {
  foreach line $lines { puts $out [format $columns {*}$line] }
}
foreach miss $misses { puts $out "FAIL: $miss" }
close $out
file rename -force $table_file.new $table_file
file delete $partition_file
puts [exec cat $table_file]
if {[llength $misses]} { exit 1 }
