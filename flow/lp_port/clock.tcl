source flow/common/clock_tree.tcl
source flow/common/scan.tcl
set reports $build_dir/reports
set block [ord::get_db_block]

set_routing_layers -signal ${min_routing_layer}-${max_routing_layer} -clock M4-${max_routing_layer}

# CLOCK TREES
# Each level keeps 50 ps of the 100 ps of core_clk skew over both levels.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew 50

# TRANSMIT CLOCK
# tx_clk gets a two-level tree of its own in place of the builder's. A root
# buffer at the pin drives one leaf per lane, which clocks the lane's 33 launch
# flops and its forwarded-clock path, and leaves for the other tx_clk
# registers. Launch flops and forwarded clock then share every cell up to the
# lane's leaf, and the four lane leaves hang on one net.
set groups {}
set other_sinks {}
foreach iterm [remove_tree [[$block findBTerm tx_clk] getNet]] {
  set name [string map {\\ ""} [[$iterm getInst] getName]]
  if {[regexp {^u_tx_lane\.g_lane\[(\d)\]\.(launch_|u_clock_fwd\.u_delay)} $name -> lane]} {
    dict lappend groups lane$lane $iterm
  } else {
    lappend other_sinks $iterm
  }
}
dict for {lane sinks} $groups {
  if {[llength $sinks] != 34} {
    utl::error FLW 50 "clock: $lane has [llength $sinks] transmit clock sinks, expected 33 flops and its forwarded clock"
  }
}
set leaf 0
foreach group [sink_groups $other_sinks 34] {
  dict set groups leaf$leaf $group
  incr leaf
}
pin_clock_tree tx_clk tx_clock $clock_root_buffer $lane_leaf_buffer $lane_root_height $groups

# RECEIVE CAPTURE LEAVES
source flow/common/edge_cells.tcl
capture_lane_leaves $lane_leaf_buffer

# SCAN CHAINS IN TREE ORDER
order_chains_by_leaf [dict keys $scan_chain_clocks]

# LAUNCH FLOPS' SCAN LOADS
# A launch flop's output drives its pin's inverter and the next flop of its
# chain. Where that flop stood far off, its wire made the bit late: the valid
# bit of lane 2 left 28 ps after the lane's data at SS, since its chain went on
# to a flop 10 um away, and the lane's transmit window reached 96.3 ps against
# the 96 ps of its share (lp_port-18). Each launch flop now reaches its chain
# through a buffer beside it, ahead of the delay choice.
set scan_isolation_buffer BUFx2_ASAP7_75t_R
set launch_flops {}
for {set lane 0} {$lane < 4} {incr lane} {
  lappend launch_flops {*}[get_cells "u_tx_lane.g_lane\\\[$lane\\\].launch_*"]
}
set launch_insts {}
foreach cell $launch_flops {
  lappend launch_insts [sta::sta_to_db_inst $cell]
}
if {[llength $launch_insts] != 132} {
  utl::error FLW 64 "clock: [llength $launch_insts] launch flops found, expected 132"
}
isolate_scan_loads $launch_insts $scan_isolation_buffer

global_connect
detailed_placement
estimate_parasitics -placement

# FORWARDED CLOCK DELAY
# The data of a lane leaves one clock-to-output after the leaf, so the
# forwarded clock is delayed by as much. Each lane takes the delay cell behind
# u_delay whose total comes nearest the launch flops at both corners.
source flow/common/lane_delay.tcl
read_sdc constraints/lp_port.lane_load.sdc
for {set lane 0} {$lane < 4} {incr lane} {
  size_lane_delay $lane $lane_delay_cells 0 $lane_inverters
}
global_connect

# Repair leaves the launch flops as they are, so that the sizing holds.
for {set lane 0} {$lane < 4} {incr lane} {
  set_dont_touch [get_cells "u_tx_lane.g_lane\\\[$lane\\\].launch_*"]
}

# CONSTRAINTS BEHIND THE TREE
# Port budgets count from the mean clock arrival, which the constraints take from
# the built tree.
set clock_tree_built 1
read_constraints $sdc
set_propagated_clock [all_clocks]
hold_test_pins
hold_shift_inputs $shift_inputs

# REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin $hold_margin
detailed_placement

# REPORTS
report_clock_skew > $reports/clock_skew.rpt
report_clock_latency > $reports/clock_latency.rpt
report_lane_skew $reports/clock_lane_skew.rpt
report_checks -path_delay max -corner ss -group_path_count 20 > $reports/clock_setup_ss.rpt
report_checks -path_delay min -corner ff -group_path_count 20 > $reports/clock_hold_ff.rpt
report_check_types -max_delay -min_delay -max_slew -max_capacitance -max_fanout > $reports/clock_checks.rpt
report_design_area > $reports/clock_area.rpt

# CHECKS
check_legal
check_supplies
check_constraints
