set_thread_count 4

# LIBRARIES
# One corner a session, so that no corner lends another its arrivals.
set corners [list $::env(STA_CORNER)]
source flow/common/lef.tcl
source flow/common/liberty.tcl

# NETLISTS
# The hierarchy is kept, so that each partition copy takes its own parasitics,
# unless STA_LINK asks for a flat link. Linked with its hierarchy, the timer
# looks a top driver's parasitics up on a hierarchical net that no SPEF name
# reaches, so a net through a partition pin cannot carry both levels' wire.
foreach netlist $::env(STA_NETLISTS) {
  read_verilog $netlist
}
if {[info exists ::env(STA_LINK)] && $::env(STA_LINK) eq "flat"} {
  link_design $::env(STA_TOP)
} else {
  link_design -hier $::env(STA_TOP)
}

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
