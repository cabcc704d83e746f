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

# ROUTING
set min_routing_layer M2
set max_routing_layer M5

# SCAN
# Chain index and the clock of its flops, as the constraints budget them.
set scan_chain_clocks {
  0 core_clk 1 core_clk 2 core_clk 3 core_clk 4 core_clk
  5 rx_clk 6 tx_clk 7 ring_clk
}
