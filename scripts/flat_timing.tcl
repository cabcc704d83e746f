source scripts/sta_session.tcl

# PARASITIC ANNOTATION
# A driver with no load has no wire to extract, so its load count is given
# with it. The netlist is linked flat, so a net's pins are all leaf pins.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set section ""
foreach line [split $annotation "\n"] {
  if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
    set section unannotated
    puts "ANNOTATION unannotated $count"
  } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
    set section partial
    puts "ANNOTATION partial $count"
  } elseif {[regexp {^ (\S+)$} $line -> name]} {
    set driver [get_pins -quiet $name]
    if {$driver eq ""} {
      set driver [get_ports -quiet $name]
    }
    # An output pin that the ECO left without a net drives nothing, and the
    # timer gives its net as NULL.
    set net ""
    if {$driver ne ""} {
      set net [get_nets -quiet -of_objects $driver]
    }
    if {$net eq "" || $net eq "NULL"} {
      puts "ANNOTATION $section driver $name net none loads 0"
      continue
    }
    set loads [llength [get_pins -quiet -of_objects $net -filter "direction != output"]]
    incr loads [llength [get_ports -quiet -of_objects $net -filter "direction != input"]]
    puts "ANNOTATION $section driver $name net [get_full_name $net] loads $loads"
  } elseif {[regexp {^  (\S+)$} $line -> name]} {
    puts "ANNOTATION $section load $name"
  }
}

# CLOCK ARRIVALS AT EVERY SINK
foreach clock $::env(FLAT_CLOCKS) {
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    puts "ARRIVAL $clock [get_full_name $pin]"
    report_arrival -digits 2 $pin
  }
}

# SLACK
report_worst_slack -max -digits 2
report_tns -max -digits 2
report_worst_slack -min -digits 2
report_tns -min -digits 2
report_checks -path_delay max -group_path_count 10 -digits 1
report_checks -path_delay min -group_path_count 10 -digits 1
puts "FLAT TIMING DONE"
