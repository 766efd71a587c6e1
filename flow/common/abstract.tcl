set build $::env(BUILD_DIR)
read_db $build/$::env(VIEW_STAGE).odb

# every layer that the level uses is blocked over the whole outline, so the
# level above routes over it only on its own layers
set lef $build/$::env(DESIGN_TOP).lef
write_abstract_lef -bloat_occupied_layers $lef.full

# supply pins in pieces of one join pitch of the level above
# the drop analysis of the level above feeds a block's current in at the middle
# of each supply pin shape; whole straps put all of it at the middle column, far
# from the joins that carry it (3.6% instead of 1.0% at the top)
set pitch $::env(SUPPLY_PIN_SEGMENT)
set in [open $lef.full]
set out [open $lef w]
set pin ""
while {[gets $in line] >= 0} {
  if {[regexp {^\s*PIN (\S+)} $line -> name]} { set pin $name }
  if {$pin ne "" && [string trim $line] eq "END $pin"} { set pin "" }
  if {$pin in {VDD VSS} && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]
      && $x1 - $x0 > $y1 - $y0} {
    for {set x $x0} {$x < $x1 - 0.0005} {set x $next} {
      set next [expr {min($x + $pitch, $x1)}]
      puts $out [format "%sRECT  %.3f %s %.3f %s ;" $indent $x $y0 $next $y1]
    }
    continue
  }
  puts $out $line
}
close $in
close $out
file delete $lef.full
