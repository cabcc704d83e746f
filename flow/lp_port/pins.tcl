suppress_message PPL 70

source flow/common/pins.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set middle [expr {$die_width / 2}]

# Pins on M5 keep off the columns of the supply straps, so that each signal drops
# straight into the core.
set strap_columns {}
for {set x [expr {$core_left + $strap_offset}]} {$x < $core_right} {set x [expr {$x + $strap_pitch}]} {
  lappend strap_columns [list [expr {$x - 0.1}] [expr {$x + 2 * $strap_width + $strap_spacing + 0.1}]]
}

# PHY RECEIVE, SOUTH EDGE, WEST HALF
# Lane 0 comes first from the west. The clock and reset sit between lanes 1 and 2
# to keep the capture flops of all four lanes at the same distance from it.
set receive {}
for {set lane 0} {$lane < 4} {incr lane} {
  if {$lane == 2} {
    lappend receive rx_clk rx_rst_n
  }
  lappend receive {*}[bus_ports rx_data [expr {32 * $lane}] [expr {32 * $lane + 31}]] "rx_valid\[$lane\]"
}
place_port_row $receive south $pin_layer_vertical 2.0 [expr {$middle - 1.0}] $strap_columns

# PHY TRANSMIT, SOUTH EDGE, EAST HALF
# Each forwarded clock sits in the middle of its own lane's data pins.
set transmit {}
for {set lane 0} {$lane < 4} {incr lane} {
  if {$lane == 2} {
    lappend transmit tx_clk tx_rst_n
  }
  lappend transmit {*}[bus_ports tx_data [expr {32 * $lane}] [expr {32 * $lane + 15}]] "tx_fclk\[$lane\]"
  lappend transmit {*}[bus_ports tx_data [expr {32 * $lane + 16}] [expr {32 * $lane + 31}]] "tx_valid\[$lane\]"
}
place_port_row $transmit south $pin_layer_vertical [expr {$middle + 1.0}] [expr {$die_width - 2.0}] $strap_columns

# QUEUE, ROUTER AND CLOCK, NORTH EDGE
# Received flits leave west of the middle and router flits enter east of it, over
# the receive and transmit halves; core_clk takes the middle of the edge.
set receive_flits [list rxf_valid {*}[bus_ports rxf_flit 0 143] rxf_free_valid {*}[bus_ports rxf_free_vc 0 2]]
set router_flits [list txf_ready txf_valid {*}[bus_ports txf_flit 0 143] txf_credit_valid {*}[bus_ports txf_credit_vc 0 2]]
place_port_row $receive_flits north $pin_layer_vertical 12.0 [expr {$middle - 1.5}] $strap_columns
place_port_row [list core_rst_n core_clk] north $pin_layer_vertical [expr {$middle - 1.0}] [expr {$middle + 1.0}] $strap_columns
place_port_row $router_flits north $pin_layer_vertical [expr {$middle + 1.5}] [expr {$die_width - 20.0}] $strap_columns

# REGISTER RING, NORTH CORNERS
# The ring enters at the west corner and leaves at the east one, in port order.
set ring_in [list ring_clk ring_rst_n ring_in_valid {*}[bus_ports ring_in_data 0 45]]
set ring_out [list ring_out_valid {*}[bus_ports ring_out_data 0 45]]
place_port_row $ring_in north $pin_layer_vertical 1.0 11.0 $strap_columns
place_port_row $ring_out north $pin_layer_vertical [expr {$die_width - 19.0}] [expr {$die_width - 1.0}] $strap_columns

# SCAN, WEST AND EAST EDGES
# Both groups stay clear of the rows that the retry macros block at those edges.
place_port_row [list test_mode scan_en {*}[bus_ports scan_in 0 7]] west $pin_layer_horizontal 20.0 40.0
place_port_row [bus_ports scan_out 0 7] east $pin_layer_horizontal 3.0 10.0
