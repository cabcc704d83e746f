# DERATES
# The retry buffer macros inside the partitions have a typical view only, so
# their arcs take 10% either way, as in the partition's constraints.
set retry_macros [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -early -cell_delay 0.90 $retry_macros
set_timing_derate -late -cell_delay 1.10 $retry_macros
set_timing_derate -late -cell_check 1.10 $retry_macros
set_timing_derate -early -cell_check 1.10 $retry_macros

# CLOCK DOMAIN CROSSINGS
# Inside each partition every path between its lane clocks and core_clk passes
# a word FIFO with Gray pointers, a status synchronizer or a reset
# synchronizer. One core period bounds each, in either mode, as the partition's
# constraints state in its own clock names.
set crossing_bound [get_property [get_clocks core_clk] period]
foreach port {0 1 2 3} {
    set lane_clocks [get_clocks "p${port}_rx_clk p${port}_tx_clk"]
    set_max_delay $crossing_bound -ignore_clock_latency -from $lane_clocks -to [get_clocks core_clk]
    # Lane crossings, core to lane clocks: as above.
    set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to $lane_clocks
    # Lane crossings: synchronizers take no hold relation between unrelated clocks.
    set_false_path -hold -from $lane_clocks -to [get_clocks core_clk]
    # Lane crossings, core to lane clocks: as above.
    set_false_path -hold -from [get_clocks core_clk] -to $lane_clocks
}
