set level $::env(LEVEL)
set corner $::env(CORNER)
set build_dir build/$level
file mkdir $build_dir/out

# One corner per session, since a second corner's libraries would lend the view
# their clock-to-output times.
set corners [list $corner]
set_thread_count 4
source flow/common/liberty.tcl
source flow/$level/setup.tcl
read_db $build_dir/$::env(STAGE).odb

# The view is timed from a copy of the constraints without driving cells, which
# would otherwise count the port driver into every arc.
set source [open $sdc]
set copy [open $build_dir/out/${level}_view.sdc w]
foreach line [split [read $source] "\n"] {
  if {![regexp {^\s*set_driving_cell} $line]} {
    puts $copy $line
  }
}
close $source
close $copy
read_sdc $build_dir/out/${level}_view.sdc
source flow/common/rc.tcl

estimate_parasitics -placement
write_timing_model -corner $corner -library_name ${level}_$corner $build_dir/out/${level}_$corner.lib
