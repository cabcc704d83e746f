set reports $build_dir/reports

set_routing_layers -signal ${min_routing_layer}-${max_routing_layer} -clock M4-${max_routing_layer}

# GLOBAL ROUTE
global_route -congestion_report_file $reports/route_congestion.rpt
estimate_parasitics -global_routing

# The receive lanes meet hold by some 180 ps on the routed layout, yet hold
# repair on global-route wires padded 14 bits of lanes 0 and 1 with a second
# buffer in lp_port-27, which took their arrival spread to 48 ps. The ECO stage
# buffers the pins and keeps the lanes alike.
source flow/common/ports.tcl
hold_receive_lanes 1
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 5
hold_receive_lanes 0
detailed_placement
global_route -start_incremental
global_route -end_incremental

# DETAILED ROUTE
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer

# REPORTS
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_checks -path_delay max -corner ss -group_path_count 20 > $reports/route_setup_ss.rpt
report_checks -path_delay min -corner ff -group_path_count 20 > $reports/route_hold_ff.rpt
report_check_types -max_delay -min_delay -max_slew -max_capacitance -max_fanout > $reports/route_checks.rpt
report_design_area > $reports/route_area.rpt

# CHECKS
check_legal
check_supplies
