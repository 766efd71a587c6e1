set build $::env(BUILD_DIR)
read_db $build/$::env(VIEW_STAGE).odb

# every layer that the level uses is blocked over the whole outline, so the
# level above routes over it only on its own layers
write_abstract_lef -bloat_occupied_layers $build/$::env(DESIGN_TOP).lef
