set level $::env(LEVEL)
set stage $::env(STAGE)
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$level"}]
set stages {floorplan pins pdn place clock route eco patch}

set_thread_count 4

# DESIGN
# The top is timed at TT as well, since its partitions' views asked for more
# hold at a few pins there than at SS or FF (scan_in[6] 10.4 ps short at TT in
# dione_lp-30, which the flow had repaired at FF only).
if {$level eq "dione_lp"} {
  set corners {ss tt ff}
}
source flow/common/liberty.tcl
source flow/$level/setup.tcl
dict for {corner view} $block_views {
  if {$corner in $corners} {
    read_liberty -corner $corner $view
  }
}

if {$stage eq "floorplan"} {
  source flow/common/lef.tcl
  foreach lef $block_lefs {
    read_lef $lef
  }
  read_verilog $netlist
  link_design $level
} else {
  set previous [lindex $stages [expr {[lsearch -exact $stages $stage] - 1}]]
  read_db [expr {[info exists ::env(STAGE_INPUT)] ? $::env(STAGE_INPUT) : "$build_dir/$previous.odb"}]
}

source flow/common/checks.tcl
# Shift paths are timed beside the mission paths, so that hold repair covers the
# chains; the sign-off modes hold scan_en and test_mode.
set scan_mode_free 1
if {[lsearch -exact $stages $stage] > [lsearch -exact $stages clock]} {
  set clock_tree_built 1
}
read_constraints $sdc
if {[info exists clock_tree_built]} {
  set_propagated_clock [all_clocks]
}
if {$stage eq "floorplan"} {
  check_constraints
}
hold_test_pins
hold_shift_inputs $shift_inputs
source flow/common/rc.tcl
source flow/common/dont_use.tcl

# STAGE
source flow/$level/$stage.tcl

write_db $build_dir/$stage.odb
write_def $build_dir/$stage.def
