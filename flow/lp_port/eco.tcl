set reports $build_dir/reports

set_routing_layers -signal ${min_routing_layer}-${max_routing_layer} -clock M4-${max_routing_layer}

# EXTRACTED WIRES
remove_fillers
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
global_route -start_incremental

# PORT BUFFERS
source flow/common/ports.tcl
buffer_logic_inputs $port_buffer

# The receive lanes keep their pins' nets and their capture flops' data nets as
# the port buffers leave them. Hold repair padded 102 of these nets in
# lp_port-16, which meet hold by some 200 ps, and with the capture nets held it
# padded the pins' nets instead; either widened the lanes' arrival spread to
# over 40 ps.
hold_receive_lanes 1

# REPAIR
repair_timing -setup
repair_timing -hold

# FORWARDED CLOCK DELAY ON EXTRACTED WIRES
source flow/common/lane_delay.tcl
read_sdc constraints/lp_port.lane_load.sdc
for {set lane 0} {$lane < 4} {incr lane} {
  size_lane_delay $lane $lane_delay_cells 1 $lane_inverters
}
detailed_placement
global_route -end_incremental
detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer

# FILL
filler_placement {DECAP*_ASAP7_75t_* FILLER*_ASAP7_75t_*}
global_connect

# REPORTS
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_checks -path_delay max -corner ss -group_path_count 20 > $reports/eco_setup_ss.rpt
report_checks -path_delay min -corner ff -group_path_count 20 > $reports/eco_hold_ff.rpt
report_checks -path_delay max -corner ff -group_path_count 20 > $reports/eco_setup_ff.rpt
report_checks -path_delay min -corner ss -group_path_count 20 > $reports/eco_hold_ss.rpt
report_clock_skew > $reports/eco_clock_skew.rpt
report_clock_latency > $reports/eco_clock_latency.rpt
report_lane_skew $reports/eco_lane_skew.rpt
report_check_types -max_delay -min_delay -max_slew -max_capacitance -max_fanout > $reports/eco_checks.rpt
report_design_area > $reports/eco_area.rpt
write_verilog $build_dir/eco.v

# CHECKS
check_legal
check_supplies
