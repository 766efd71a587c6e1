set build $::env(BUILD_DIR)

# timing views, slow corner
foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIB_FILES)] { read_liberty $lib }
