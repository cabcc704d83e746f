set reports $build_dir/reports

set_routing_layers -signal ${min_routing_layer}-${max_routing_layer} -clock M4-${max_routing_layer}

# CLOCK TREES
# The partitions' views carry their own tree latency, so the top's tree balances
# to the partitions' registers rather than to their clock pins. The top keeps 50
# ps of the 100 ps of core_clk skew over both levels.
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_R \
  -buf_list {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
  -max_skew 50

# CONSTRAINTS BEHIND THE TREE
set clock_tree_built 1
read_constraints $sdc

# REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 10
detailed_placement

# REPORTS
report_clock_skew > $reports/clock_skew.rpt
report_clock_latency > $reports/clock_latency.rpt
report_checks -path_delay max -corner ss -group_path_count 20 > $reports/clock_setup_ss.rpt
report_checks -path_delay min -corner ff -group_path_count 20 > $reports/clock_hold_ff.rpt
report_check_types -max_delay -min_delay -max_slew -max_capacitance -max_fanout > $reports/clock_checks.rpt
report_design_area > $reports/clock_area.rpt

# CHECKS
check_legal
check_supplies
check_constraints
