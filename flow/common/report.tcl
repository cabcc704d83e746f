set level $::env(LEVEL)
set stage $::env(STAGE)
set mode $::env(MODE)
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$level"}]
set_thread_count 4

source flow/common/liberty.tcl
source flow/$level/setup.tcl
dict for {corner view} $block_views {
  if {$corner in $corners} {
    read_liberty -corner $corner $view
  }
}
read_db $build_dir/$stage.odb

# One mode a session, since a second constraints file would add to the first.
set clock_tree_built 1
read_sdc constraints/$level.$mode.sdc
set_propagated_clock [all_clocks]
source flow/common/rc.tcl
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

# Worst slack and the sum of the negative slacks of all endpoints at a corner.
proc corner_slack {delay corner} {
  set paths [find_timing_paths -path_delay $delay -corner $corner -group_path_count 100000 \
    -endpoint_path_count 1 -sort_by_slack]
  set worst ""
  set total 0.0
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
    }
  }
  if {$worst eq ""} {
    utl::error FLW 60 "report: no $delay paths at $corner"
  }
  return [list $worst $total]
}

set reports $build_dir/reports
set summary [open $reports/${stage}_${mode}_summary.rpt w]
puts $summary "corner setup_wns_ps setup_tns_ps hold_wns_ps"
foreach corner {ss ff} {
  lassign [corner_slack max $corner] setup tns
  lassign [corner_slack min $corner] hold
  puts $summary [format "%s %.1f %.1f %.1f" $corner $setup $tns $hold]
  report_checks -path_delay max -corner $corner -group_path_count 5 > $reports/${stage}_${mode}_setup_$corner.rpt
  report_checks -path_delay min -corner $corner -group_path_count 5 > $reports/${stage}_${mode}_hold_$corner.rpt
}
close $summary
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_${mode}_electrical.rpt
