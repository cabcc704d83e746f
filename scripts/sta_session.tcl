set_thread_count 4

# LIBRARIES
# One corner a session, so that no corner lends another its arrivals.
set corners [list $::env(STA_CORNER)]
source flow/common/lef.tcl
source flow/common/liberty.tcl

# NETLISTS
# The hierarchy is kept, so that each partition copy takes its own parasitics.
foreach netlist $::env(STA_NETLISTS) {
  read_verilog $netlist
}
link_design -hier $::env(STA_TOP)

# CONSTRAINTS
if {$::env(STA_TREE)} {
  set clock_tree_built 1
}
foreach sdc $::env(STA_SDC) {
  read_sdc $sdc
}
if {$::env(STA_PROPAGATE)} {
  set_propagated_clock [all_clocks]
}

# PARASITICS
foreach {path spef} $::env(STA_SPEFS) {
  if {$path eq "."} {
    read_spef $spef
  } else {
    read_spef -path $path $spef
  }
}
report_units
report_clock_properties
