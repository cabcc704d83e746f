set level $::env(LEVEL)
set corner $::env(CORNER)
set out_dir $::env(HANDOFF_DIR)
file mkdir $out_dir

# One corner per session, since a second corner's libraries would lend the view
# their clock-to-output times.
set corners [list $corner]
set_thread_count 4
source flow/common/liberty.tcl
source flow/$level/setup.tcl
foreach view $::env(HANDOFF_BLOCK_VIEWS) {
  read_liberty -corner $corner $view
}
read_db build/$level/eco.odb

# CONSTRAINTS
# The views are timed from the mission constraints without driving cells,
# which would otherwise count the port driver into every arc.
set source [open $sdc]
set copy [open $out_dir/${level}_view.sdc w]
foreach line [split [read $source] "\n"] {
  if {![regexp {^\s*set_driving_cell} $line]} {
    puts $copy $line
  }
}
close $source
close $copy

set clock_tree_built 1
read_sdc $out_dir/${level}_view.sdc
set_propagated_clock [all_clocks]
source flow/common/rc.tcl

# PARASITICS
# The timer reads back the file that is handed off, so that the view and the
# SPEF agree.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/${level}_$corner.spef
read_spef $out_dir/${level}_$corner.spef

# TIMING VIEW
if {$::env(HANDOFF_LIBERTY)} {
  set view $out_dir/${level}_$corner.lib
  write_timing_model -corner $corner -library_name ${level}_$corner $view.tmp
  set written [open $view.tmp]
  set text [read $written]
  close $written
  set first [string first "\n" $text]
  set marked [open $view w]
  puts -nonewline $marked [string range $text 0 $first]
  puts $marked "/* $::env(HANDOFF_NOTE) */"
  puts -nonewline $marked [string range $text [expr {$first + 1}] end]
  close $marked
  file delete $view.tmp
}
