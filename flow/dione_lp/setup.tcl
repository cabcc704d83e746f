# DESIGN
set netlist build/dione_lp/synth/dione_lp.v
set sdc constraints/dione_lp.func.sdc
if {[info exists ::env(LAYOUT_NETLIST)]} { set netlist $::env(LAYOUT_NETLIST) }
if {[info exists ::env(LAYOUT_SDC)]} { set sdc $::env(LAYOUT_SDC) }
set block_lefs build/lp_port/lp_port.lef
set block_views {
  ss build/lp_port/out/lp_port_ss.lib tt build/lp_port/out/lp_port_tt.lib ff build/lp_port/out/lp_port_ff.lib
}

# FLOORPLAN
# The die holds the placed cells and macros of both levels, 49,900 um2, at 53%,
# about 94,200 um2, as a 3:1 rectangle. The row of four partitions of 118.368
# um with channels of 11.952 um is 509.328 um long and stands in the middle,
# and the strip above it is 48.6 um high. Partition corners and channels are
# whole steps of the 0.048 um track grid.
# Below the partitions a band of eight rows takes the buffers between the PHY
# pins and the partition pins. It is a whole step of both the row and the track
# grid, so that everything above it moves by whole tracks.
set die_width 532.000
set die_height 179.660
set buffer_band 2.160
set core_margin_x 2.160
set core_margin_y 1.350
set partition_left 11.328
set partition_channel 11.952
set track_grid 0.048
set macro_halo_x 2.160
set macro_halo_y 1.080
set macro_buffer_gap 1.0            ;# macro clock buffers, beyond the halo
set tap_distance 20

# Queue macros above each partition, by offset from its west edge and
# orientation: one faces east and two face west, so that each of the two logic
# bays between them has pins on its side.
# The west edge of an R0 macro, where its pins are, stands on an M5 track,
# 0.012 um past a step of the 0.048 um grid. At 84.240 um it stood between two
# tracks, and the router left some 110 end-of-line and spacing faults there.
set queue_macros {
  0 4.104 MY
  1 44.172 R0
  2 84.252 R0
}

# PINS
set pin_layer_vertical M5
set pin_layer_horizontal M4

# POWER GRID
set strap_m5_width 0.312
set strap_m5_spacing 0.408
set strap_m5_pitch 7.200
set strap_m5_offset 2.160
set strap_m6_width 0.288
set strap_m6_pitch 10.800
set strap_m7_width 0.544
set strap_m7_pitch 12.800
set strap_m8_width 1.600
set strap_m8_pitch 8.000
set strap_m9_width 1.600
set strap_m9_pitch 8.000
set macro_m5_width 0.600
set macro_m5_pitch 2.400
set macro_m7_pitch 2.880
set partition_m6_width 0.544
set partition_m6_pitch 7.200

# PLACEMENT
set place_density 0.65

# CLOCK TREES
# The trunk runs 7.6 um above the partitions, below the queue macros.
# LVT clock buffers take about a fifth off the insertion delay of RVT ones,
# which keeps the partition tree inside its 250 ps.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set trunk_buffer BUFx12f_ASAP7_75t_L
set partition_clock_buffer BUFx8_ASAP7_75t_L
set trunk_height 135.0
set trunk_step 70.0
# The top's registers are balanced on every twentieth flop, to 10 ps, with at
# most twelve buffers.
set balance_sample 20
set balance_tolerance 10.0
set balance_limit 12
set hold_margin 10

# Inputs whose shift budget starts earlier than their mission one, by clock.
set shift_inputs {}

# ECO
set port_buffer BUFx4_ASAP7_75t_R
set eco_slew_margin 10
set eco_hold_margin 8
set unit_mean_lead 15               ;# unit-wide mean clock arrival ahead of the top's, ps
set partition_output_slew 320.0       ;# the views' limit on output pins, ps
set partition_output_buffer BUFx2_ASAP7_75t_R
set tear_up_rounds 2

# ROUTING
# At global route the hold repair padded endpoints that met hold as well: 4,612
# buffers for 9 endpoints that missed by 0.1 ps, which left 8,154 tracks of
# overflow. The top keeps no margin there and pads only the endpoints that miss.
set route_hold_margin 0
set route_slew_margin 10
set strip_m6_adjustment 0.3
set min_routing_layer M2
set max_routing_layer M7

# SCAN
# The top's own chains; chains 8N to 8N+7 belong to partition N.
set scan_chain_clocks {
  32 core_clk 33 core_clk 34 core_clk 35 ring_clk
}
