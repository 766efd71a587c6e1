# parasitics of a routed DEF with OpenROAD's extractor, which prices the clock
# trunk's wide wires as the sign-off does; the router's own extraction put their
# resistance at a third of that, and the far taps 40 ps early
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(MACRO_LEFS)] { read_lef $lef }
read_def $::env(EXTRACT_DEF)

# via resistances from the platform's RC settings, which give kohm
set tech [ord::get_db_tech]
set in [open $::env(SET_RC_TCL)]
while {[gets $in line] >= 0} {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kohm]} {
    [$tech findLayer $via] setResistance [expr {$kohm * 1000.0}]
  }
}
close $in

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
