set level $::env(LEVEL)
set_thread_count 4

source flow/common/liberty.tcl
source flow/$level/setup.tcl
dict for {corner view} $block_views {
  if {$corner in $corners} {
    read_liberty -corner $corner $view
  }
}
source flow/common/lef.tcl
foreach lef $block_lefs {
  read_lef $lef
}
read_verilog $netlist
link_design $level

source flow/common/checks.tcl
set scan_mode_free 1
read_constraints $sdc
check_constraints
