set level $::env(LEVEL)
set_thread_count 4
read_db build/$level/$::env(STAGE).odb

# Every layer that the partition uses is closed over its whole area but for its
# pins, so that the top routes over it on M6 and above alone.
write_abstract_lef -bloat_occupied_layers build/$level/$level.lef
