set reports $build_dir/reports
set block [ord::get_db_block]

set_routing_layers -signal ${min_routing_layer}-${max_routing_layer} -clock M4-${max_routing_layer}

# EXTRACTED WIRES
remove_fillers
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
global_route -start_incremental

# TOP TREE BALANCE ON THE ROUTED WIRES
# The clock stage brings the mean clock arrival of the top's registers to that
# of the partitions' registers on placement estimates. Routing can add more to
# the top's tree than that: in dione_lp-32 the top's registers came 36.8 ps
# after the partitions' on average at SS, and core_clk's skew over both levels
# reached 106.3 ps against 100. On the extracted wires, the chain of balance
# buffers loses its first buffer while the top's registers come late by at
# least half of that buffer's delay.
source flow/common/clock_tree.tcl
proc remove_chain_head {head net} {
  set output [[$head findITerm Y] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  # The clock stage kept the trunk from repair; the kept state is lifted for the
  # edit and given back to the loads and the net.
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $output setDoNotTouch 0
  $head setDoNotTouch 0
  odb::dbInst_destroy $head
  foreach iterm $loads {
    set inst [$iterm getInst]
    set inst_kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $inst setDoNotTouch $inst_kept
  }
  odb::dbNet_destroy $output
  $net setDoNotTouch $kept
}

set port_net [[$block findBTerm core_clk] getNet]
set chain {}
for {set step 1} {[$block findInst core_clock_balance$step] ne "NULL"} {incr step} {
  lappend chain [$block findInst core_clock_balance$step]
}
if {[llength $chain] == 0} {
  utl::error FLW 61 "eco: no balance buffers on core_clk"
}
set partition_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "lp_port"} {
    lappend partition_pins "[$inst getName]/core_clk"
  }
}
set registers {}
set count 0
foreach iterm [lindex [tree_sinks [[[lindex $chain 0] findITerm Y] getNet]] 0] {
  if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDF* [[[$iterm getInst] getMaster] getName]]
      && [incr count] % $balance_sample == 0} {
    lappend registers "[[$iterm getInst] getName]/CLK"
  }
}
set target [expr {[mean_arrival $partition_pins core_clk ss] + [view_tree_latency [dict get $block_views ss] core_clk 30]}]
set arrival [mean_arrival $registers core_clk ss]
set excess [expr {$arrival - $target}]
set removed 0
set delays {}
while {[llength $chain] > 1} {
  set head [lindex $chain end]
  set name [$head getName]
  set delay [expr {[mean_arrival [list $name/Y] core_clk ss] - [mean_arrival [list $name/A] core_clk ss]}]
  if {$excess < $delay / 2.0} {
    break
  }
  remove_chain_head $head $port_net
  set chain [lrange $chain 0 end-1]
  set excess [expr {$excess - $delay}]
  lappend delays [format %.1f $delay]
  incr removed
}
puts [format "eco: top registers %.1f ps against partition registers %.1f ps at SS on the routed wires; %d balance buffers removed (%s ps), %d left" \
  $arrival $target $removed [join $delays " "] [llength $chain]]

# PORT BUFFERS
source flow/common/ports.tcl
buffer_block_ports $port_buffer
buffer_logic_inputs $port_buffer

# REPAIR
# Slew is repaired once more on the extracted wires, since the long ones between
# the partitions and across the strip came out slower than their global routes.
# The flow holds test_mode at 0, so the nets behind it carry no transition and
# repair would pass them by, while sign-off checks their slew in both modes.
# They are repaired with the pin free (an INVx1 on test_mode drove 90 um at
# 0.380 ns in dione_lp-22).
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin $eco_slew_margin
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup

# Hold repair pads only the endpoints under the margin, since it otherwise pads
# those that meet it as well (1,393 buffers for 14 endpoints). The margin covers
# the flow's extraction, which read hold up to 5.5 ps better than sign-off
# (a router input in dione_lp-22).
#
# Flat timing counts the router, ring and scan inputs of the top's own
# registers from the mean clock arrival over every register of the unit, the
# partitions' included, which came 14 ps before the top's own at FF (271.2
# against 285.4 ps in dione_lp-29). Their hold is repaired from that much
# earlier.
set core_early [list {*}[at_mean_arrival core_clk] -min -$unit_mean_lead]
set ring_early [list {*}[at_mean_arrival ring_clk] -min -$unit_mean_lead]
set_input_delay {*}$core_early [get_ports -filter "direction == input" rtr*]
set_input_delay {*}$core_early [get_ports {scan_in\[32\] scan_in\[33\] scan_in\[34\]}]
set_input_delay {*}$ring_early [get_ports {ring_in_valid ring_in_data* scan_in\[35\]}]
repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only

# PARTITION OUTPUTS
# A few partition outputs also feed logic inside the partition and leave it
# over a long inner wire, so their views give 270 ps of transition before any
# load at the top, and 16 ps more for each fF. Repair puts a large buffer at
# such a pin. Once repair is done, each one whose slew still comes within the
# margin of its limit drives a small buffer beside the pin, which drives the
# rest.
set slew_limit [expr {$partition_output_slew * (100 - $eco_slew_margin) / 100.0}]
set count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "lp_port"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {[get_property $pin slew_max] > $slew_limit} {
      lassign [$iterm getAvgXY] found x y
      insert_buffer -buffer_cell $partition_output_buffer -net [$net getName] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name partition_output_buffer -net_name partition_output_net
      incr count
    }
  }
}
puts "partition outputs: $count buffered"

detailed_placement
global_route -end_incremental
detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer

# ROUTER VIOLATIONS
# The router's own repair leaves a few end-of-line keep-outs on M5 at the pins
# of the middle queue macros. The nets in each violation and every net with
# wires within 1 um of it are torn up and routed again, twice at most. Wider
# windows and more rounds tore up more than they mended (dione_lp-25 to -27).
proc violation_boxes {report} {
  set boxes {}
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x0 y0 x1 y1]} {
      lappend boxes [list $x0 $y0 $x1 $y1]
    }
  }
  close $file
  return $boxes
}

proc nets_near {boxes margin} {
  set block [ord::get_db_block]
  set windows {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    lappend windows [list [ord::microns_to_dbu [expr {$x0 - $margin}]] [ord::microns_to_dbu [expr {$y0 - $margin}]] \
      [ord::microns_to_dbu [expr {$x1 + $margin}]] [ord::microns_to_dbu [expr {$y1 + $margin}]]]
  }
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set box [$wire getBBox]
    if {$box eq "NULL"} {
      continue
    }
    foreach window $windows {
      lassign $window x0 y0 x1 y1
      if {[$box xMin] <= $x1 && [$box xMax] >= $x0 && [$box yMin] <= $y1 && [$box yMax] >= $y0} {
        lappend nets $net
        break
      }
    }
  }
  return $nets
}

for {set round 1} {$round <= $tear_up_rounds} {incr round} {
  set boxes [violation_boxes $reports/eco_drc.rpt]
  if {[llength $boxes] == 0} {
    break
  }
  set nets [nets_near $boxes 1.0]
  puts "router violations: round $round tears up [llength $nets] nets around [llength $boxes] markers"
  foreach net $nets {
    odb::dbWire_destroy [$net getWire]
  }
  detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer
}

# FILL
filler_placement {DECAP*_ASAP7_75t_* FILLER*_ASAP7_75t_*}
global_connect

# REPORTS
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_checks -path_delay max -corner ss -group_path_count 20 > $reports/eco_setup_ss.rpt
report_checks -path_delay min -corner ff -group_path_count 20 > $reports/eco_hold_ff.rpt
report_checks -path_delay max -corner ff -group_path_count 20 > $reports/eco_setup_ff.rpt
report_checks -path_delay min -corner ss -group_path_count 20 > $reports/eco_hold_ss.rpt
report_checks -path_delay min -corner tt -group_path_count 20 > $reports/eco_hold_tt.rpt
report_clock_skew > $reports/eco_clock_skew.rpt
report_clock_latency > $reports/eco_clock_latency.rpt
source flow/common/clock_tree.tcl
report_clock_pins [lmap port {0 1 2 3} {string cat u_port $port /core_clk}] core_clk $reports/eco_partition_pins.rpt
report_check_types -max_delay -min_delay -max_slew -max_capacitance -max_fanout > $reports/eco_checks.rpt
report_design_area > $reports/eco_area.rpt
write_verilog $build_dir/eco.v

# CHECKS
check_legal
check_supplies
