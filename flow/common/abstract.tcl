set level $::env(LEVEL)
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$level"}]
set_thread_count 4
read_db $build_dir/$::env(STAGE).odb

# Every layer that the partition uses is closed over its whole area but for its
# pins, so that the top routes over it on M6 and above alone.
write_abstract_lef -bloat_occupied_layers $build_dir/$level.lef
