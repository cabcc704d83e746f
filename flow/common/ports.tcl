# Input ports that reach any cell but a buffer or a block get a buffer of their
# own, so that the driver outside sees one known load. Clock inputs keep their
# trees.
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
      set master [[$iterm getInst] getMaster]
      if {![$master isBlock] && ![regexp {^BUF} [$master getName]]} {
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
