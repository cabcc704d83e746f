suppress_message PPL 70
source flow/common/pins.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]

proc partition_box {port} {
  set box [[[ord::get_db_block] findInst u_port$port] getBBox]
  return [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
}

# PHY PINS, SOUTH EDGE
# Each PHY pin stands on the die's edge right below the partition pin that it
# feeds, so that the wire between them is one straight M5 segment.
for {set port 0} {$port < 4} {incr port} {
  foreach iterm [[$block findInst u_port$port] getITerms] {
    set name [[$iterm getMTerm] getName]
    if {![regexp {^(rx|tx)_} $name]} {
      continue
    }
    set box [$iterm getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    place_pin -pin_name p${port}_$name -layer $pin_layer_vertical -location [list $x 0] \
      -force_to_die_boundary
  }
}

# Pins on the north edge keep off the queue macros and off the columns of the M5
# supply straps, so that each signal drops straight into a logic bay.
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set north_blocked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    set box [$inst getBBox]
    lappend north_blocked [list [expr {[ord::dbu_to_microns [$box xMin]] - 1.0}] \
      [expr {[ord::dbu_to_microns [$box xMax]] + 1.0}]]
  }
}
for {set x [expr {$core_left + $strap_m5_offset}]} {$x < $core_right} {set x [expr {$x + $strap_m5_pitch}]} {
  lappend north_blocked [list [expr {$x - 0.1}] [expr {$x + 2 * $strap_m5_width + $strap_m5_spacing + 0.1}]]
}

# ROUTER PINS, NORTH EDGE
# Router port R lies above partition R: flits to the router over the west half,
# where the read pipeline ends, and flits from it over the east half, above the
# partition's transmit flit pins.
for {set port 0} {$port < 4} {incr port} {
  lassign [partition_box $port] west east
  set middle [expr {($west + $east) / 2}]
  set to_router [list rtr${port}_out_valid {*}[bus_ports rtr${port}_out_flit 0 143] \
    rtr${port}_out_credit_valid {*}[bus_ports rtr${port}_out_credit_vc 0 2] rtr${port}_ready_out]
  set from_router [list rtr${port}_ready_in rtr${port}_in_valid {*}[bus_ports rtr${port}_in_flit 0 143] \
    rtr${port}_in_credit_valid {*}[bus_ports rtr${port}_in_credit_vc 0 2]]
  place_port_row $to_router north $pin_layer_vertical [expr {$west + 1.0}] [expr {$middle - 0.5}] $north_blocked
  place_port_row $from_router north $pin_layer_vertical [expr {$middle + 0.5}] [expr {$east - 1.0}] $north_blocked
}

# RING, NORTH EDGE AT THE CENTRE
# The ring head sits beside the allocator at the die's centre, over the channel
# between ports 1 and 2.
set ring [list ring_clk ring_rst_n ring_in_valid {*}[bus_ports ring_in_data 0 45] \
  ring_out_valid {*}[bus_ports ring_out_data 0 45]]
set centre_west [lindex [partition_box 1] 1]
set centre_east [lindex [partition_box 2] 0]
place_port_row $ring north $pin_layer_vertical [expr {$centre_west + 0.5}] [expr {$centre_east - 0.5}] $north_blocked

# CORE CLOCK, NORTH-EAST CORNER
place_port_row [list core_rst_n core_clk] north $pin_layer_vertical \
  [expr {$die_width - 4.0}] [expr {$die_width - 1.0}] $north_blocked

# SCAN, WEST AND EAST EDGES
# The chains of ports 0 and 1 use the west edge and those of ports 2 and 3 the
# east edge, so that no chain crosses the die. Outputs come first from the
# south, level with the partitions' scan outputs; the top's own chains enter on
# the west and leave on the east.
set west_scan {}
set east_scan {}
foreach direction {out in} {
  for {set port 0} {$port < 4} {incr port} {
    set ports [bus_ports scan_$direction [expr {8 * $port}] [expr {8 * $port + 7}]]
    if {$port < 2} {
      lappend west_scan {*}$ports
    } else {
      lappend east_scan {*}$ports
    }
  }
}
lappend west_scan {*}[bus_ports scan_in 32 35] test_mode scan_en
lappend east_scan {*}[bus_ports scan_out 32 35]
place_port_row $west_scan west $pin_layer_horizontal 5.0 120.0
place_port_row $east_scan east $pin_layer_horizontal 5.0 120.0
