set reports $build_dir/reports

set_routing_layers -signal ${min_routing_layer}-${max_routing_layer} -clock M4-${max_routing_layer}

# ROUTING CAPACITY
# The four read buses run east to west on M6, where the queue macros close M1
# to M4 in the strip. Global routing sees 70% of the M6 tracks over the strip,
# the share that the detailed router can close, so that the buses spread over
# the northern rows of the partitions, which route only to M5.
set strip_bottom [ord::dbu_to_microns [[[[ord::get_db_block] findInst u_port0] getBBox] yMax]]
set_global_routing_region_adjustment [list 0 $strip_bottom $die_width $die_height] -layer M6 \
  -adjustment $strip_m6_adjustment

# GLOBAL ROUTE
global_route -congestion_report_file $reports/route_congestion.rpt
estimate_parasitics -global_routing

# REPAIR ON GLOBAL ROUTES
# The incremental route takes in every net that the repair changes. Routes
# between partitions and across the strip run longer than placement foresees,
# and broke the slew limit once extracted, so slew is repaired again here.
global_route -start_incremental
repair_design -slew_margin $route_slew_margin
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin $route_hold_margin -hold_missed_only
detailed_placement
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
