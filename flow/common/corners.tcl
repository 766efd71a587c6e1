set build $::env(BUILD_DIR)

# timing views at the slow and the fast corner; the SRAMs have one typical view,
# which serves both
set flow_corners {slow fast}
define_corners {*}$flow_corners
foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIB_FILES)] { read_liberty -corner slow $lib }

# a partition's view has a corner of its own
set fast_macro_libs [lmap lib $::env(MACRO_LIB_FILES) {
  expr {[info exists ::env(PARTITION_FAST_LIB)] && $lib eq $::env(PARTITION_LIB) ? $::env(PARTITION_FAST_LIB) : $lib}
}]
foreach lib [concat $::env(FAST_LIB_FILES) $fast_macro_libs] { read_liberty -corner fast $lib }
