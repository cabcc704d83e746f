set level $::env(LEVEL)
set corner $::env(CORNER)
set out_dir $::env(HANDOFF_DIR)

# The routed level at one corner, as the timing view was written: the view's
# constraints, the partitions' views and the handed-off parasitics.
set corners [list $corner]
set_thread_count 4
source flow/common/liberty.tcl
source flow/$level/setup.tcl
foreach view $::env(HANDOFF_BLOCK_VIEWS) {
  read_liberty -corner $corner $view
}
read_db build/$level/eco.odb

set clock_tree_built 1
read_sdc $out_dir/${level}_view.sdc
set_propagated_clock [all_clocks]
source flow/common/rc.tcl
read_spef $out_dir/${level}_$corner.spef

set report [open $::env(HANDOFF_ARCS) w]
puts $report "CORNER $corner"
report_units > $out_dir/arcs_units_$corner.txt
set units [open $out_dir/arcs_units_$corner.txt]
puts $report "UNITS [string trim [read $units]]"
close $units
file delete $out_dir/arcs_units_$corner.txt

# CLOCKS
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set port [get_full_name $source]
    lappend clock_ports $port
    puts $report "SOURCE [get_name $clock] $port"
  }
}
with_output_to_variable text {report_clock_properties}
puts $report "WAVEFORMS"
puts $report $text

# PORT PATHS
# The worst path of each path group from every input and to every output, by
# edge at the port, late and early.
proc port_paths {report port direction} {
  foreach edge {rise fall} {
    foreach delay {max min} {
      with_output_to_variable text {
        report_checks -${edge}_$direction [get_ports $port] -path_delay $delay -format json -digits 6
      }
      puts $report "PATHS $port $direction $edge $delay"
      puts $report $text
    }
  }
}

foreach port [get_ports -filter "direction == input"] {
  set name [get_full_name $port]
  if {$name ni $clock_ports} {
    port_paths $report $name from
  }
}

# The view's delay arcs carry no derate, since its reader applies its own, while
# its checks carry those of the paths inside. The outputs are therefore timed
# with every derate of the constraints set to 1.
set constraints [open $out_dir/${level}_view.sdc]
foreach line [split [read $constraints] "\n"] {
  if {[regexp {^\s*set_timing_derate\s} $line]} {
    regsub {\s[0-9]+(\.[0-9]*)?(\s|$)} $line { 1.0\2} line
    uplevel #0 $line
    puts $report "DERATE [string trim $line]"
  }
}
close $constraints

foreach port [get_ports -filter "direction == output"] {
  set name [get_full_name $port]
  if {$name ni $clock_ports} {
    port_paths $report $name to
  }
}

# FORWARDED CLOCKS
# An output that carries a generated clock ends no path, so its arrivals are
# read from the timer.
foreach port [get_ports -filter "direction == output"] {
  set name [get_full_name $port]
  if {$name in $clock_ports} {
    puts $report "ARRIVAL $name"
    with_output_to_variable text {report_arrival -digits 6 $port}
    puts $report $text
  }
}
puts $report "END"
close $report
