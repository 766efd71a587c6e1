set build $::env(BUILD_DIR)

# timing views at the slow and the fast corner; the SRAMs have one typical view,
# which serves both
set flow_corners {slow fast}
define_corners {*}$flow_corners
foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIB_FILES)] { read_liberty -corner slow $lib }
foreach lib [concat $::env(FAST_LIB_FILES) $::env(MACRO_LIB_FILES)] { read_liberty -corner fast $lib }
