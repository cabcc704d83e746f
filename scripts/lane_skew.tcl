source scripts/sta_session.tcl

set block [ord::get_db_block]

proc master_of {iterm} {
  return [[[$iterm getInst] getMaster] getName]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc driver_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The drivers from the clock port down to a clock pin, through buffers,
# inverters and clock gates, root first.
proc clock_path {iterm} {
  set path {}
  set net [$iterm getNet]
  while {1} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      error "lane skew: no driver on clock net [$net getName]"
    }
    if {[string match *dbBTerm* $driver]} {
      return [linsert $path 0 "port:[$driver getName]"]
    }
    set path [linsert $path 0 [pin_name $driver]]
    set inst [$driver getInst]
    set master [master_of $driver]
    if {[regexp {^ICG} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV|CKINV|CKBUF)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return $path
    }
  }
}

proc common_point {paths} {
  set common [lindex $paths 0]
  foreach path [lrange $paths 1 end] {
    set length 0
    while {$length < [llength $common] && $length < [llength $path]
           && [lindex $common $length] eq [lindex $path $length]} {
      incr length
    }
    set common [lrange $common 0 [expr {$length - 1}]]
  }
  if {[llength $common] == 0} {
    error "lane skew: clock paths share no root"
  }
  return [lindex $common end]
}

proc object_of {name} {
  if {[string match port:* $name]} {
    return [get_ports [string range $name 5 end]]
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    error "lane skew: pin $name not found"
  }
  return $pin
}

proc arrival {key name} {
  puts "ARRIVAL $key"
  report_arrival -digits 2 [object_of $name]
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "lane skew: port $name is missing or unconnected"
  }
  return [$bterm getNet]
}

# The flop whose output reaches a port through buffers and inverters.
proc launch_flop {port} {
  set net [port_net $port]
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "" || [string match *dbBTerm* $driver]} {
      error "lane skew: $port has no driving flop"
    }
    set master [master_of $driver]
    if {[regexp {^(BUF|HB|INV)} $master]} {
      set net [[[$driver getInst] findITerm A] getNet]
    } elseif {[regexp {^(SDF|DFF)} $master]} {
      return [$driver getInst]
    } else {
      error "lane skew: $port is driven by $master before a flop"
    }
  }
}

# The flops whose data input a port reaches through buffers and inverters.
proc capture_flops {port} {
  set flops {}
  set nets [list [port_net $port]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [master_of $iterm]
      set pin [[$iterm getMTerm] getName]
      if {[regexp {^(BUF|HB|INV)} $master]} {
        lappend nets [[[$iterm getInst] findITerm Y] getNet]
      } elseif {[regexp {^(SDF|DFF)} $master] && $pin eq "D"} {
        lappend flops [$iterm getInst]
      }
    }
  }
  if {[llength $flops] == 0} {
    error "lane skew: $port reaches no capture flop"
  }
  return $flops
}

# The partition's cell pins on either side of a die pin's path through the
# top: the output that drives it out, or the inputs that it reaches.
proc inside {iterm} {
  return [string match "*/*" [[$iterm getInst] getName]]
}

proc edge_driver {port} {
  set net [port_net $port]
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "" || [string match *dbBTerm* $driver]} {
      error "lane skew: $port reaches no partition output"
    }
    if {[inside $driver]} {
      return [pin_name $driver]
    }
    if {![regexp {^(BUF|HB|INV)} [master_of $driver]]} {
      error "lane skew: $port is driven by [master_of $driver] at the top"
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

proc edge_loads {port} {
  set pins {}
  set nets [list [port_net $port]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[inside $iterm]} {
        lappend pins [pin_name $iterm]
      } elseif {[regexp {^(BUF|HB|INV)} [master_of $iterm]]} {
        lappend nets [[[$iterm getInst] findITerm Y] getNet]
      } else {
        error "lane skew: $port reaches [master_of $iterm] at the top"
      }
    }
  }
  if {[llength $pins] == 0} {
    error "lane skew: $port reaches no partition input"
  }
  return $pins
}

set boundary [expr {[info exists ::env(LANE_BOUNDARY)] && $::env(LANE_BOUNDARY)}]

# LANES
foreach prefix $::env(LANE_PREFIXES) {
  for {set lane 0} {$lane < 4} {incr lane} {
    set tag "$prefix$lane"
    set bits {}
    for {set bit [expr {32 * $lane}]} {$bit < 32 * $lane + 32} {incr bit} {
      lappend bits $bit
    }

    # Transmit: data and valid against the forwarded clock
    set paths {}
    foreach port [concat [lmap bit $bits {string cat $prefix "tx_data\[$bit\]"}] [list "${prefix}tx_valid\[$lane\]"]] {
      set flop [launch_flop $port]
      lappend paths [clock_path [$flop findITerm CLK]]
      arrival "tx $tag data $port" "port:$port"
      if {$boundary} {
        arrival "tx $tag edge $port" [edge_driver $port]
      }
    }
    set clock_port "${prefix}tx_fclk\[$lane\]"
    set inverter [[driver_of [port_net $clock_port]] getInst]
    set forward [clock_path [$inverter findITerm A]]
    lappend paths $forward
    puts "LANE tx $tag fclk_cells [llength $forward]"
    arrival "tx $tag fclk" "port:$clock_port"
    if {$boundary} {
      arrival "tx $tag edge $clock_port" [edge_driver $clock_port]
    }
    arrival "tx $tag common" [common_point $paths]

    # Receive: data and valid at the capture flops, net of their clock
    set paths {}
    foreach port [concat [lmap bit $bits {string cat $prefix "rx_data\[$bit\]"}] [list "${prefix}rx_valid\[$lane\]"]] {
      arrival "rx $tag port $port" "port:$port"
      if {$boundary} {
        foreach pin [edge_loads $port] {
          arrival "rx $tag edge $port $pin" $pin
        }
      }
      foreach flop [capture_flops $port] {
        set clock_pin [$flop findITerm CLK]
        lappend paths [clock_path $clock_pin]
        arrival "rx $tag data $port [$flop getName]" "[$flop getName]/D"
        arrival "rx $tag clock $port [$flop getName]" [pin_name $clock_pin]
      }
    }
    arrival "rx $tag common" [common_point $paths]
  }
}
puts "LANE SKEW DONE"
