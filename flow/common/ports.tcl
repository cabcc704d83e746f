# Input ports that reach any cell but a buffer get a buffer of their own, so
# that the driver outside sees one known load. A partition's pin counts as
# logic, since sign-off times the partition by its view and sees none of its
# own port buffers. Clock inputs keep their trees.
proc buffer_logic_inputs {buffer} {
  set block [ord::get_db_block]
  set clocks [clock_ports]
  set count 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in $clocks} {
      continue
    }
    set logic 0
    foreach iterm [$net getITerms] {
      if {![regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
        set logic 1
      }
    }
    if {$logic} {
      insert_buffer -buffer_cell $buffer -net [$net getName] -buffer_name port_buffer -net_name port_net
      incr count
    }
  }
  puts "ports: $count inputs buffered"
}

# Ports wired straight to a partition's pin, inputs and outputs, get a buffer
# of their own. Clock inputs keep their trees, and forwarded clocks get their
# buffer as the data beside them do.
proc buffer_block_ports {buffer} {
  set block [ord::get_db_block]
  set clocks [clock_ports]
  set count 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    set direction [$bterm getIoType]
    if {$direction ni {INPUT OUTPUT} || $net eq "NULL"
        || ($direction eq "INPUT" && [$bterm getName] in $clocks)} {
      continue
    }
    set to_block 0
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set to_block 1
      }
    }
    if {$to_block} {
      insert_buffer -buffer_cell $buffer -net [$net getName] -buffer_name block_port_buffer \
        -net_name block_port_net
      incr count
    }
  }
  puts "ports: $count ports of partitions buffered"
}

# Every output gets a buffer of its own beside its pin, so that the partition's
# view starts each pin from one known cell whatever the inner wire. The lane
# outputs are left out, since their launch cells already stand at the pins.
proc buffer_block_outputs {buffer skip_pattern} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]
  set buffers {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL" || [regexp $skip_pattern $name]} {
      continue
    }
    set box [$bterm getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 2 * $dbu)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 2 * $dbu)}]
    lappend buffers [insert_buffer -buffer_cell $buffer -load_pins [get_ports $name] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name output_buffer -net_name output_net]
  }
  set_dont_touch $buffers
  puts "ports: [llength $buffers] outputs buffered at their pins"
}

# Marks the receive lanes' pin nets, and the nets that the pins' buffers drive,
# as not to be touched by repair, or clears the mark. Hold repair would pad
# some bits of a lane and not others, which widens the lane's arrival spread.
proc hold_receive_lanes {touch} {
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![regexp {^rx_(data|valid)\[} [$bterm getName]]} {
      continue
    }
    set net [$bterm getNet]
    $net setDoNotTouch $touch
    foreach iterm [$net getITerms] {
      set output [[$iterm getInst] findITerm Y]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        [$output getNet] setDoNotTouch $touch
      }
    }
  }
}
