set_thread_count 4

# DATABASE
source flow/common/lef.tcl
foreach lef $::env(VIEW_BLOCK_LEFS) {
  read_lef $lef
}
set corners ss
source flow/common/liberty.tcl
read_def $::env(VIEW_DEF)

# The constraints name the clock nets, which take the clock wire values.
read_sdc $::env(VIEW_SDC)
source flow/common/rc.tcl

set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    incr routed
  }
}

# PARASITICS
# A routed database is extracted; a placed one gets the placement estimate.
if {$routed > 0} {
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  write_spef $::env(VIEW_SPEF)
  puts "VIEW parasitics extracted $routed"
} else {
  estimate_parasitics -placement -spef_file $::env(VIEW_SPEF)
  puts "VIEW parasitics estimated 0"
}

# NETLIST
write_verilog $::env(VIEW_NETLIST)

set clock_buffers 0
foreach inst [$block getInsts] {
  if {[string match clkbuf* [$inst getName]]} {
    incr clock_buffers
  }
}
puts "VIEW clock_buffers $clock_buffers"
