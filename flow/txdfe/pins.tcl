# top ports by edge

proc ports_like {patterns} {
  set found {}
  foreach pattern $patterns {
    set group {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} { lappend group [$bterm getName] }
    }
    lappend found {*}[lsort -dictionary $group]
  }
  return $found
}

# a row of pins along one edge from a start at a fixed step; place_pin snaps
# each to the nearest track of its layer
proc pins_along {names edge start step} {
  set die [[ord::get_db_block] getDieArea]
  set right [ord::dbu_to_microns [$die xMax]]
  set top [ord::dbu_to_microns [$die yMax]]
  set layer [expr {$edge in {west east} ? $::env(IO_PLACER_H) : $::env(IO_PLACER_V)}]
  set at $start
  foreach name $names {
    switch $edge {
      west { set location [list 0 $at] }
      east { set location [list $right $at] }
      south { set location [list $at 0] }
      north { set location [list $at $top] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set at [expr {$at + $step}]
  }
}

set die [$block getDieArea]
set die_right [ord::dbu_to_microns [$die xMax]]
set band_top [expr {$::env(BAND_HEIGHT) - $halo}]

# west edge, from the southwest corner up to the south row's keep-out
pins_along {clk rst_n} west 2.16 0.96
set symbol [ports_like {sym_valid sym_ready sym_sync sym_free* sym_tag* sym_data*}]
set step [expr {($band_top - 4.32) / [llength $symbol]}]
pins_along $symbol west [expr {4.32 + $step / 2}] $step

# east edge, from the southeast corner up, beside the summation
pins_along [ports_like {smp_valid smp_mark smp_i* smp_q*}] east 2.16 0.48

# north edge, across the hub
set bus [ports_like {ahb_hsel ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hready
  ahb_haddr* ahb_hwdata* hclk hresetn ahb_hreadyout ahb_hresp ahb_hrdata*}]
set hub_left [expr {$die_right - $::env(HUB_WIDTH)}]
set step [expr {($die_right - $hub_left - 1.0) / [llength $bus]}]
pins_along $bus north [expr {$hub_left + 0.5 + $step / 2}] $step

# south edge: each partition's chains beside the partition's own scan pins, the
# south row's just west of them and the north row's just east, so that the
# north row's wires pass the south row's pins
proc mterm_x {master name} {
  set box [[$master findMTerm $name] getBBox]
  ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]
}
set master [[$block findInst u_subband0] getMaster]
foreach index {0 1 2 3 4 5} {
  set origin [ord::dbu_to_microns [[[$block findInst u_subband$index] getBBox] xMin]]
  set side [expr {$index < 3 ? 0.24 : -0.24}]
  foreach chain {0 1 2 3} {
    set port [expr {4 * $index + $chain}]
    foreach kind {scan_in scan_out} {
      set x [expr {$origin + [mterm_x $master "$kind\[$chain\]"] + $side}]
      place_pin -pin_name "$kind\[$port\]" -layer $::env(IO_PLACER_V) -location [list $x 0] -force_to_die_boundary
    }
  }
}

# the scan enable mid-way along the south edge; the top's own chains are cut
# from west to east, so the first starts at the band's west end and the rest
# lie under the hub
pins_along scan_en south [expr {$die_right / 2}] 0
pins_along {scan_in[24]} south 20.0 0
set chains {scan_out[24]}
foreach port {25 26 27} { lappend chains "scan_in\[$port\]" "scan_out\[$port\]" }
pins_along $chains south [expr {$hub_left + 2.0}] 2.4

set placed 0
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]]} { incr placed }
}
if {$placed != [llength [$block getBTerms]]} {
  error "placed $placed of [llength [$block getBTerms]] ports"
}
