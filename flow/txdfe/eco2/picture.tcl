# the ECO's area of the top: the spares that it used in one highlight colour
# and the nets that it routed again in another, over the release's layout
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
  read_lef $lef
}
foreach macro {fakeram_256x64 fakeram7_64x256 fakeram7_256x32} {
  read_lef $platform/lef/$macro.lef
}
foreach lef [split $::env(PICTURE_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

proc lines_of {path} {
  set file [open $path]
  set lines [split [string trim [read $file]] \n]
  close $file
  return $lines
}

# the area: every used spare and routed net, with a margin
set boxes {}
foreach line [lines_of $::env(PICTURE_SPARES)] {
  set name [lindex $line 1]
  set inst [$block findInst $name]
  gui::highlight_inst $name 0
  set box [$inst getBBox]
  lappend boxes $box
  set dbu [$block getDbUnitsPerMicron]
  add_label -position [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMax]) / $dbu + 0.5}]] \
    -color yellow -size 12 $name
}
foreach name [lines_of $::env(PICTURE_NETS)] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  gui::highlight_net $name 3
  foreach iterm [$net getITerms] { lappend boxes [[$iterm getInst] getBBox] }
}
set margin [expr {$::env(PICTURE_MARGIN) * [$block getDbUnitsPerMicron]}]
set x0 [expr {[tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]] - $margin}]
set y0 [expr {[tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]] - $margin}]
set x1 [expr {[tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]] + $margin}]
set y1 [expr {[tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]] + $margin}]
set area [lmap value [list $x0 $y0 $x1 $y1] { expr {double($value) / [$block getDbUnitsPerMicron]} }]
puts "area $area"
# every other net and the layers above the ECO hidden, so that its wires show
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Nets/Clock" visible false
foreach layer {M6 V6 M7 V7 M8 V8 M9 V9 Pad} { gui::set_display_controls "Layers/$layer" visible false }
save_image -area $area -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
