# CLOCKS
# The tester drives every clock at 200 MHz during shift.
create_clock -name core_clk -period 5000 [get_ports core_clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
foreach port {0 1 2 3} {
    create_clock -name p${port}_rx_clk -period 5000 [get_ports p${port}_rx_clk]
    create_clock -name p${port}_tx_clk -period 5000 [get_ports p${port}_tx_clk]
}

# Forwarded lane clocks
foreach port {0 1 2 3} {
    foreach lane {0 1 2 3} {
        create_generated_clock -name p${port}_tx_fclk$lane -source [get_ports p${port}_tx_clk] -divide_by 1 -invert [get_ports "p${port}_tx_fclk\[$lane\]"]
    }
}

set_clock_uncertainty -setup 150 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The VC queue macros have a typical view only, so their arcs take 10% either way and
# their setup and hold checks 10% more.
set queue_macros [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early -cell_delay 0.90 $queue_macros
set_timing_derate -late -cell_delay 1.10 $queue_macros
set_timing_derate -late -cell_check 1.10 $queue_macros
set_timing_derate -early -cell_check 1.10 $queue_macros

# MODE
# Shift mode: every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# Shift mode: clock gates open and reset synchronizers released.
set_case_analysis 1 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# ROUTER AND TEST PORTS
set core_outside [at_mean_arrival core_clk]
set core_inputs [concat [get_ports -filter "direction == input" rtr*] [get_ports {scan_en test_mode}]]
set_input_delay {*}$core_outside -max 2250 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs

set router_outputs [get_ports -filter "direction == output" rtr*]
set_output_delay {*}$core_outside -max 2250 $router_outputs
set_output_delay {*}$core_outside -min 0 $router_outputs

# RING PORTS
set ring_outside [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_in_valid ring_in_data*}]
set_input_delay {*}$ring_outside -max 2250 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs

set ring_outputs [get_ports {ring_out_valid ring_out_data*}]
set_output_delay {*}$ring_outside -max 2250 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# PHY PORTS
# The PHY launches the receive lanes 300 to 550 ps after the lane clock at the
# pins in every mode, so shift takes the mission window.
foreach port {0 1 2 3} {
    set lane_inputs [get_ports "p${port}_rx_data* p${port}_rx_valid*"]
    set_input_delay -clock p${port}_rx_clk -max 550 $lane_inputs
    set_input_delay -clock p${port}_rx_clk -min 300 $lane_inputs

    set tx_outside [at_mean_arrival p${port}_tx_clk]
    set lane_outputs [get_ports "p${port}_tx_data* p${port}_tx_valid*"]
    set_output_delay {*}$tx_outside -max 2250 $lane_outputs
    set_output_delay {*}$tx_outside -min 0 $lane_outputs
}

# SCAN CHAINS
# Chains 8N to 8N+7 are partition N's (core_clk, then rx, tx and ring clocks,
# as inside the partition). Chains 32 to 34 hold the top's core_clk
# registers and chain 35 its ring_clk registers.
set partition_chain_clocks {core_clk core_clk core_clk core_clk core_clk rx_clk tx_clk ring_clk}
set chain_clocks {}
foreach port {0 1 2 3} {
    foreach clock $partition_chain_clocks {
        if {$clock in {rx_clk tx_clk}} {
            set clock p${port}_$clock
        }
        lappend chain_clocks $clock
    }
}
lappend chain_clocks core_clk core_clk core_clk ring_clk

set chain 0
foreach clock $chain_clocks {
    set chain_outside [at_mean_arrival $clock]
    set_input_delay {*}$chain_outside -max 2250 [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$chain_outside -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$chain_outside -max 2250 [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$chain_outside -min 0 [get_ports "scan_out\[$chain\]"]
    incr chain
}

# ASYNCHRONOUS RESET PINS
# Every reset pin reaches only reset synchronizers, which test_mode holds
# released. One shift period bounds what remains.
set reset_pins [get_ports {core_rst_n ring_rst_n p*_rx_rst_n p*_tx_rst_n}]
# The partition's view checks each PHY reset against its lane clock, so the
# pin takes that clock with no delay of its own, and the bound below decides.
foreach port {0 1 2 3} {
    set_input_delay -clock p${port}_rx_clk 0 [get_ports p${port}_rx_rst_n]
    set_input_delay -clock p${port}_tx_clk 0 [get_ports p${port}_tx_rst_n]
}
set_max_delay 5000 -ignore_clock_latency -from $reset_pins
# The synchronizers retime the release, so the pins take no removal check.
set_false_path -hold -from $reset_pins

# CLOCK DOMAIN CROSSINGS
# At the top only the ring head crosses between core_clk and ring_clk, by a
# four-phase request and acknowledge through synchronizers. No chain crosses,
# and one shift period bounds the mission paths.
set_max_delay 5000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Ring handshake, core to ring: as above.
set_max_delay 5000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# Ring handshake: synchronizers take no hold relation between unrelated clocks.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Ring handshake, core to ring: as above.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
