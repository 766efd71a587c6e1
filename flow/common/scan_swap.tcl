source flow/common/load.tcl
read_db $build/3_grid.odb

# every plain flop becomes its scan twin of the same edge, drive and threshold;
# SI stays open until the chains are stitched after placement
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept {}

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([123])_(ASAP7_75t_[A-Z]+)$} $master -> edge drive suffix]} {
    if {[string match DFF* $master] || [string match DH* $master] || [string match DL* $master]} {
      lappend kept [list [$inst getName] $master]
    }
    continue
  }

  set name [$inst getName]
  set excluded 0
  foreach pattern $::env(SCAN_EXCLUDE) {
    if {[string match $pattern $name]} { set excluded 1 }
  }
  if {$excluded} {
    lappend kept [list $name $master]
    continue
  }

  set nets {}
  foreach term {D CLK QN} { dict set nets $term [[$inst findITerm $term] getNet] }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [[ord::get_db] findMaster SDF${edge}x${drive}_$suffix] $name]
  dict for {term net} $nets {
    if {$net ne "NULL"} { [$scan findITerm $term] connect $net }
  }
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}

global_connect

set out [open $build/reports/4_scan_swap.txt w]
puts $out "swapped $swapped"
puts $out "kept [llength $kept]"
foreach entry $kept { puts $out "  [join $entry { }]" }
close $out
puts "scan swap: $swapped flops swapped, [llength $kept] kept"

write_db $build/4_scan.odb
