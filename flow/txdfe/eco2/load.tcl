# the spliced DEF as a database
set build $::env(BUILD_DIR)
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEFS)] { read_lef $lef }
read_def $build/eco2_2_route.def
check_placement -verbose
write_db $build/9_eco.odb
