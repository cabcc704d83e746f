# Free tracks of a layer along one edge, from one coordinate to another, that keep
# clear of the given blocked intervals.
proc edge_tracks {layer from to blocked} {
  set block [ord::get_db_block]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if {[[[ord::get_db_tech] findLayer $layer] getDirection] eq "VERTICAL"} {
    set origins [$grid getGridX]
  } else {
    set origins [$grid getGridY]
  }
  set tracks {}
  foreach origin $origins {
    set position [ord::dbu_to_microns $origin]
    if {$position < $from || $position > $to} {
      continue
    }
    set free 1
    foreach interval $blocked {
      if {$position >= [lindex $interval 0] && $position <= [lindex $interval 1]} {
        set free 0
        break
      }
    }
    if {$free} {
      lappend tracks $position
    }
  }
  return $tracks
}

# Places the ports in the order given, spread evenly over the free tracks of an
# edge segment.
proc place_port_row {ports edge layer from to {blocked {}}} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set tracks [edge_tracks $layer $from $to $blocked]
  set count [llength $ports]
  if {$count == 0} {
    return
  }
  if {[llength $tracks] < $count} {
    utl::error FLW 10 "pins: $count ports need more than the [llength $tracks] tracks of $edge $from..$to"
  }
  set step [expr {double([llength $tracks]) / $count}]
  for {set i 0} {$i < $count} {incr i} {
    set position [lindex $tracks [expr {int(($i + 0.5) * $step)}]]
    switch $edge {
      north { set location [list $position [ord::dbu_to_microns [$die yMax]]] }
      south { set location [list $position [ord::dbu_to_microns [$die yMin]]] }
      west { set location [list [ord::dbu_to_microns [$die xMin]] $position] }
      east { set location [list [ord::dbu_to_microns [$die xMax]] $position] }
    }
    place_pin -pin_name [lindex $ports $i] -layer $layer -location $location \
      -force_to_die_boundary
  }
}

# Ports of a bus in bit order, least significant first.
proc bus_ports {name first last} {
  set ports {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend ports "$name\[$bit\]"
  }
  return $ports
}
