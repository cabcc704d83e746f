source flow/common/scan.tcl
source flow/common/edge_cells.tcl
set reports $build_dir/reports
file mkdir $reports

set_routing_layers -signal ${min_routing_layer}-${max_routing_layer} \
  -clock ${min_routing_layer}-${max_routing_layer}

# CAPTURE AND LAUNCH FLOPS
# The lane registers sit in a band of rows along the south edge, each next to its
# own pin, so that every bit of a lane sees the same short wire.
set lane_ports {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[regexp {^(rx|tx)_(data|valid)\[} [$bterm getName]]} {
    lappend lane_ports [list [[$bterm getBBox] xMin] [$bterm getName]]
  }
}
set lane_ports [lmap item [lsort -integer -index 0 $lane_ports] {lindex $item 1}]
place_edge_cells $lane_ports $edge_rows

# FIRST PLACEMENT AND SCAN CHAINS
global_placement -timing_driven -density $place_density
stitch_scan_chains $scan_chain_clocks
global_placement -incremental -timing_driven -density $place_density
release_edge_cells

# OUTPUT BUFFERS
source flow/common/ports.tcl
buffer_block_outputs $output_buffer {^tx_(data|valid|fclk)\[}

# REPAIR AND LEGALIZATION
estimate_parasitics -placement
repair_design
detailed_placement
write_verilog $build_dir/place.v

# REPORTS
report_design_area > $reports/place_area.rpt
report_cell_usage > $reports/place_cells.rpt
report_checks -path_delay max -corner ss -group_path_count 20 -fields {slew cap fanout} \
  > $reports/place_setup_ss.rpt
report_checks -path_delay min -corner ff -group_path_count 20 > $reports/place_hold_ff.rpt
report_check_types -max_delay -min_delay -max_slew -max_capacitance -max_fanout -corner ss \
  > $reports/place_checks_ss.rpt
report_tns -max > $reports/place_tns.rpt

# CHECKS
check_legal
check_supplies
check_constraints
