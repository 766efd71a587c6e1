# a scratch session from the edited DEF: every net that the ECO did not touch
# becomes special wiring, which the routers keep as it is, and only the touched
# nets are routed, on the ECO's own layers. The router otherwise moves
# neighbouring nets and the clock trunk too, whatever their wire type.
set build $::env(BUILD_DIR)
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEFS)] { read_lef $lef }
read_def $build/eco2_1_edit.def

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set changed {}
set file [open $build/eco/changed_nets.txt]
foreach name [split [string trim [read $file]] \n] { dict set changed $name 1 }
close $file

# a changed net with a pin above the ECO's layers, such as a partition's,
# raises the top layer to that pin's
set top [[$tech findLayer $::env(ECO2_MAX_LAYER)] getRoutingLevel]
foreach name [dict keys $changed] {
  foreach iterm [[$block findNet $name] getITerms] {
    set lowest 99
    foreach pin [[$iterm getMTerm] getMPins] {
      foreach box [$pin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > 0} { set lowest [expr {min($lowest, [$layer getRoutingLevel])}] }
      }
    }
    if {$lowest != 99 && $lowest > $top} {
      puts "[$iterm getName] has its lowest pin shape on routing level $lowest"
      set top $lowest
    }
  }
}
set top_layer [$tech findRoutingLayer $top]
puts "routing layers $::env(ECO2_MIN_LAYER) to [$top_layer getName]"
set_routing_layers -signal $::env(ECO2_MIN_LAYER)-[$top_layer getName] \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_CLOCK_LAYER)

# held nets: their wires as special wires, shape for shape
set held 0
set shapes 0
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    $iterator begin $wire
    while {[$iterator next $shape]} {
      set box [$shape getBox]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        set origin [$via getBBox]
        odb::dbSBox_create $swire $via [expr {[$box xMin] - [$origin xMin]}] [expr {[$box yMin] - [$origin yMin]}] NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
      }
      incr shapes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "held nets $held, shapes $shapes; nets to route [dict size $changed]"

foreach {layer share} $::env(ROUTING_LAYER_ADJUSTMENTS) { set_global_routing_layer_adjustment $layer $share }
global_route -congestion_report_file $build/reports/eco2_2_congestion.rpt -verbose
detailed_route -output_drc $build/reports/eco2_2_route_drc.rpt -verbose 1

# the routed nets, every one of them complete
set open {}
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {[$net getWire] eq "NULL"} { lappend open $name }
}
if {[llength $open]} { error "eco: [llength $open] touched nets left without wires: $open" }
write_def $build/eco/route_scratch.def
