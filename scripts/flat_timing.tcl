source scripts/sta_session.tcl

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
