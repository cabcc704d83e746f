# CLOCKS
create_clock -name core_clk -period 941 [get_ports core_clk]
create_clock -name rx_clk -period 1280 [get_ports rx_clk]
create_clock -name tx_clk -period 1280 [get_ports tx_clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]

# Forwarded lane clocks
foreach lane {0 1 2 3} {
    create_generated_clock -name tx_fclk$lane -source [get_ports tx_clk] -divide_by 1 -invert [get_ports "tx_fclk\[$lane\]"]
}

set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -setup 40 [get_clocks {rx_clk tx_clk tx_fclk*}]
set_clock_uncertainty -setup 150 [get_clocks ring_clk]
set_clock_uncertainty -hold 10 [all_clocks]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The retry buffer macros have a typical view only, so their arcs take 10% either way and
# their setup and hold checks 10% more.
set retry_macros [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -early -cell_delay 0.90 $retry_macros
set_timing_derate -late -cell_delay 1.10 $retry_macros
set_timing_derate -late -cell_check 1.10 $retry_macros
set_timing_derate -early -cell_check 1.10 $retry_macros

# MODE
# The layout flow sets scan_mode_free to time shift paths beside the mission
# paths, so that hold repair covers the chains. Sign-off holds both pins.
if {![info exists ::scan_mode_free] || !$::scan_mode_free} {
    # Mission mode: no shift.
    set_case_analysis 0 [get_ports scan_en]
    # Mission mode: clock gates and reset synchronizers in normal operation.
    set_case_analysis 0 [get_ports test_mode]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# CORE PORTS
# Every core port is registered at the boundary. The top gets 500 ps of the
# 911 ps between its register and ours.
set core_outside [at_mean_arrival core_clk]
set core_inputs [get_ports {core_rst_n rxf_free_* txf_valid txf_flit* txf_ready}]
set_input_delay {*}$core_outside -max 500 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs

set core_outputs [get_ports {rxf_valid rxf_flit* txf_credit_*}]
set_output_delay {*}$core_outside -max 500 $core_outputs
set_output_delay {*}$core_outside -min -20 $core_outputs

# RING PORTS
set ring_outside [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_rst_n ring_in_valid ring_in_data*}]
set_input_delay {*}$ring_outside -max 2250 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs

set ring_outputs [get_ports {ring_out_valid ring_out_data*}]
set_output_delay {*}$ring_outside -max 2250 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# PHY RECEIVE
# Lane data changes 300 to 550 ps after rx_clk at the top's pins. The window
# here is 10 ps wider on each side for the top's wires.
set lane_inputs [get_ports {rx_data* rx_valid*}]
set_input_delay -clock rx_clk -max 560 $lane_inputs
set_input_delay -clock rx_clk -min 290 $lane_inputs

# PHY TRANSMIT
# Each lane is timed against its own forwarded clock, 10 ps tighter than the
# PHY's 220 ps setup and 180 ps hold for the top's wires.
foreach lane {0 1 2 3} {
    set lane_bits [list "tx_valid\[$lane\]"]
    for {set bit [expr {32 * $lane}]} {$bit < 32 * $lane + 32} {incr bit} {
        lappend lane_bits "tx_data\[$bit\]"
    }
    set_output_delay -clock tx_fclk$lane -max 230 [get_ports $lane_bits]
    set_output_delay -clock tx_fclk$lane -min -190 [get_ports $lane_bits]
}

# TEST PORTS
# The test and scan pins pass straight through the top to its die pins, where
# they get 45% of the period. We take 60% here, which leaves 15% for the top's
# wires between the die edge and our pins.
set test_inputs [get_ports {scan_en test_mode}]
set_input_delay {*}$core_outside -max 565 $test_inputs
set_input_delay {*}$core_outside -min 0 $test_inputs

# Chains never mix clocks: chains 0 to 4 hold core_clk registers, 5 rx_clk,
# 6 tx_clk and 7 ring_clk.
set chain_clocks {core_clk core_clk core_clk core_clk core_clk rx_clk tx_clk ring_clk}
# The top passes scan data from its die pins through buffers only, timed from
# the mean clock arrival over the whole unit, which comes before our own mean.
# With a minimum of 0 ps here, flat timing over both levels read scan_in[2]
# 11.9 ps short of hold at FF (dione_lp-29), so our chains take data from 30 ps
# before our mean arrival.
set scan_in_min -30
foreach chain {0 1 2 3 4 5 6 7} clock $chain_clocks {
    set chain_budget [expr {ceil(0.60 * [get_property [get_clocks $clock] period])}]
    set chain_outside [at_mean_arrival $clock]
    set_input_delay {*}$chain_outside -max $chain_budget [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$chain_outside -min $scan_in_min [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$chain_outside -max $chain_budget [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$chain_outside -min 0 [get_ports "scan_out\[$chain\]"]
}

# ASYNCHRONOUS RESET PINS
set phy_resets [get_ports {rx_rst_n tx_rst_n}]
# rx_rst_n and tx_rst_n reach only reset synchronizers. The bound keeps the
# release inside one lane clock period.
set_max_delay 1280 -ignore_clock_latency -from $phy_resets
# The synchronizer retimes the release, so the pins take no removal check.
set_false_path -hold -from $phy_resets

# CLOCK DOMAIN CROSSINGS
# Every path between core_clk and rx_clk passes the receive FIFO (Gray
# pointers through two-flop synchronizers, words qualified by them), the
# aligned status synchronizer or the rx reset synchronizers. The bound of one
# core period keeps the Gray bits and the words ahead of the synchronized pointer.
set_max_delay 941 -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks core_clk]
# Receive crossing, core to rx: as above.
set_max_delay 941 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk]
# Receive crossing: synchronizers take no hold relation between unrelated clocks.
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks core_clk]
# Receive crossing, core to rx: as above.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk]

# The transmit FIFO and the tx reset synchronizers carry every path between
# core_clk and tx_clk, bounded as on the receive side.
set_max_delay 941 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tx_clk]
# Transmit crossing, tx to core: as above.
set_max_delay 941 -ignore_clock_latency -from [get_clocks tx_clk] -to [get_clocks core_clk]
# Transmit crossing: synchronizers take no hold relation between unrelated clocks.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tx_clk]
# Transmit crossing, tx to core: as above.
set_false_path -hold -from [get_clocks tx_clk] -to [get_clocks core_clk]

# The ring stop talks to core_clk by a four-phase request and acknowledge
# through synchronizers, with address and data held stable meanwhile.
set_max_delay 941 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Ring handshake, core to ring: as above.
set_max_delay 941 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# Ring handshake: synchronizers take no hold relation between unrelated clocks.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Ring handshake, core to ring: as above.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
