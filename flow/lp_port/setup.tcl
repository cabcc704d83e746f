# DESIGN
set netlist build/lp_port/synth/lp_port.v
set sdc constraints/lp_port.func.sdc
if {[info exists ::env(LAYOUT_NETLIST)]} { set netlist $::env(LAYOUT_NETLIST) }
if {[info exists ::env(LAYOUT_SDC)]} { set sdc $::env(LAYOUT_SDC) }
set block_lefs {}
set block_views {}

# FLOORPLAN
set die_width 118.368
set die_height 126.090
set core_margin_x 0.864
set core_margin_y 0.810
set macro_halo_x 2.160
set macro_halo_y 1.080
set tap_distance 20

# PINS
set pin_layer_vertical M5
set pin_layer_horizontal M4

# POWER GRID
set strap_width 0.312
set strap_spacing 0.408
set strap_pitch 7.200
set strap_offset 2.160

# PLACEMENT
set place_density 0.72
set edge_rows 5
set output_buffer BUFx4_ASAP7_75t_R

# CLOCK TREES
# LVT clock buffers take about a fifth off the insertion delay of RVT ones,
# which keeps the partition tree inside its 250 ps.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set lane_leaf_buffer BUFx8_ASAP7_75t_L
set lane_root_height 3.0
set hold_margin 10
# Cells tried behind each forwarded clock's u_delay, and sizes of its inverter.
# The HB cells are barred from repair but serve here as fixed delays.
set lane_delay_cells {
  BUFx2_ASAP7_75t_R
  HB1xp67_ASAP7_75t_SL HB1xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_R
  HB2xp67_ASAP7_75t_SL HB2xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_R
  HB3xp67_ASAP7_75t_SL HB3xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_R
  HB4xp67_ASAP7_75t_SL HB4xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_R
}
set lane_inverters {
  INVx1_ASAP7_75t_R INVx2_ASAP7_75t_R INVx3_ASAP7_75t_R INVx4_ASAP7_75t_R
  INVx1_ASAP7_75t_L INVx2_ASAP7_75t_L INVx3_ASAP7_75t_L INVx4_ASAP7_75t_L
}

# Inputs whose shift budget starts earlier than their mission one, by clock.
set shift_inputs {}

# ECO
set port_buffer BUFx4_ASAP7_75t_R

# ROUTING
set min_routing_layer M2
set max_routing_layer M5

# SCAN
# Chain index and the clock of its flops, as the constraints budget them.
set scan_chain_clocks {
  0 core_clk 1 core_clk 2 core_clk 3 core_clk 4 core_clk
  5 rx_clk 6 tx_clk 7 ring_clk
}
