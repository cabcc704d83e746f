source flow/common/scan.tcl
set reports $build_dir/reports
file mkdir $reports

set_routing_layers -signal ${min_routing_layer}-${max_routing_layer} \
  -clock ${min_routing_layer}-${max_routing_layer}

# FIRST PLACEMENT AND SCAN CHAINS
global_placement -timing_driven -density $place_density
stitch_scan_chains $scan_chain_clocks

# PORT BUFFERS
# Each PHY pin and the partition pin above it get a buffer between them, in the
# band of rows below the partitions.
source flow/common/ports.tcl
buffer_block_ports $port_buffer
# Each lane bit and forwarded clock passes one lane buffer, of a cell whose
# rising and falling delays match and which is fast, since the 5% derate and
# the difference of its two edges are what the top adds to the lanes' skew
# and spread. With a BUFx4 (55 and 60 ps at SS into the PHY's 10 fF) the top
# added up to +13.5 ps of transmit skew and 11.7 ps of receive spread at SS
# against its share of +-12 and 10 ps (dione_lp-33). Repair keeps the lane
# buffers at their size, so that each lane's data and forwarded clock pass
# alike cells: repair had shrunk the transmit data's buffers to BUFx2 beside
# the clocks' BUFx4, which added up to 15.8 ps of transmit skew at SS
# (dione_lp-28).
# BUFx3 in LVT rises in 38.9 and falls in 38.5 ps at SS into 10 fF, with
# 0.61 fF of input, under the 1 fF that the partition's lane pins assume.
set lane_port_buffer BUFx3_ASAP7_75t_L
set lane_buffers {}
set lane_master [[ord::get_db] findMaster $lane_port_buffer]
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[regexp {^p\d_(tx|rx)_(data|valid|fclk)\[} [$bterm getName]]} {
    foreach iterm [[$bterm getNet] getITerms] {
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} {
        utl::error FLW 62 "place: lane pin [$bterm getName] meets [$inst getName], not its port buffer"
      }
      $inst swapMaster $lane_master
      lappend lane_buffers [$inst getName]
    }
  }
}
set_dont_touch [get_cells $lane_buffers]
puts "ports: [llength $lane_buffers] lane buffers kept at their size"
global_placement -incremental -timing_driven -density $place_density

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
