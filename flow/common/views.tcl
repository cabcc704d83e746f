set level $::env(LEVEL)
set corner $::env(CORNER)
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$level"}]
file mkdir $build_dir/out

# One corner per session, since a second corner's libraries would lend the view
# their clock-to-output times.
set corners [list $corner]
set_thread_count 4
source flow/common/liberty.tcl
source flow/$level/setup.tcl
read_db $build_dir/$::env(STAGE).odb

# The view is timed from a copy of the constraints without driving cells, which
# would otherwise count the port driver into every arc. The PHY reset pins are
# asynchronous and have no delay in the constraints, so the copy gives each a
# zero delay against its lane clock, which leaves the view a check on them for
# the top's bound.
set source [open $sdc]
set copy [open $build_dir/out/${level}_view.sdc w]
foreach line [split [read $source] "\n"] {
  if {![regexp {^\s*set_driving_cell} $line]} {
    puts $copy $line
  }
}
puts $copy "set_input_delay -clock rx_clk 0 \[get_ports rx_rst_n\]"
puts $copy "set_input_delay -clock tx_clk 0 \[get_ports tx_rst_n\]"
close $source
close $copy

set clock_tree_built 1
read_sdc $build_dir/out/${level}_view.sdc
set_propagated_clock [all_clocks]
source flow/common/rc.tcl
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
write_timing_model -corner $corner -library_name ${level}_$corner $build_dir/out/${level}_$corner.lib
