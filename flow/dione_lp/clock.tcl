source flow/common/clock_tree.tcl
set reports $build_dir/reports
set block [ord::get_db_block]

set_routing_layers -signal ${min_routing_layer}-${max_routing_layer} -clock M4-${max_routing_layer}

# MACRO AND PARTITION CLOCK PINS
# The tree builder gives SRAMs a macro tree of their own, which clocks them well
# ahead of the registers, and it hangs the partitions deep in the tree. Both
# leave core_clk before the tree is built: the partitions get branches of our
# own and the macros join the nearest register leaf.
set macro_clock_pins {}
set partition_clock_pins {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "fakeregfile_128x64"} {
    foreach pin {rclk wclk} {
      lappend macro_clock_pins [$inst findITerm $pin]
    }
  } elseif {$master eq "lp_port"} {
    lappend partition_clock_pins [$inst findITerm core_clk]
  }
}
foreach iterm [concat $macro_clock_pins $partition_clock_pins] {
  $iterm disconnect
}

# CLOCK TREES
# The top keeps 50 ps of the 100 ps of core_clk skew over both levels.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew 50
set port_net [[$block findBTerm core_clk] getNet]
set tree_roots {}
foreach iterm [$port_net getITerms] {
  lappend tree_roots $iterm
}

# CORE CLOCK TRUNK
# core_clk enters at the north-east corner and runs west to the die centre
# through the band between the partitions and the queue macros.
set centre_x [expr {$die_width / 2}]
set port_box [[$block findBTerm core_clk] getBBox]
set port_x [ord::dbu_to_microns [$port_box xMin]]
set steps [expr {int(ceil(($port_x - $centre_x) / $trunk_step))}]
set net $port_net
set trunk_cells {}
for {set step 1} {$step < $steps} {incr step} {
  set x [expr {$port_x - $step * ($port_x - $centre_x) / $steps}]
  set net [clock_buffer core_clock_trunk$step $trunk_buffer $x $trunk_height $net {}]
  lappend trunk_cells core_clock_trunk$step
}
set centre [clock_buffer core_clock_centre $trunk_buffer $centre_x $trunk_height $net {}]
lappend trunk_cells core_clock_centre

# PARTITION BRANCHES
# From the centre one branch runs west and one east, each through a buffer
# halfway to a fork between its two partitions, and from each fork a driver
# stands above each partition's clock pin. All four pins see the same cells
# and wires of the same length.
set pins {}
foreach iterm $partition_clock_pins {
  lappend pins [list [lindex [pin_centre [list $iterm]] 0] $iterm]
}
set pins [lsort -real -index 0 $pins]
foreach side {west east} pair [list [lrange $pins 0 1] [lrange $pins 2 3]] {
  set fork_x [expr {([lindex $pair 0 0] + [lindex $pair 1 0]) / 2}]
  set half [clock_buffer core_clock_${side}_half $trunk_buffer [expr {($centre_x + $fork_x) / 2}] $trunk_height $centre {}]
  set fork [clock_buffer core_clock_${side}_fork $trunk_buffer $fork_x $trunk_height $half {}]
  lappend trunk_cells core_clock_${side}_half core_clock_${side}_fork
  foreach pin $pair {
    set name [[[lindex $pin 1] getInst] getName]_clock
    clock_buffer $name $partition_clock_buffer [lindex $pin 0] [expr {$trunk_height - 3.0}] $fork [list [lindex $pin 1]]
    lappend trunk_cells $name
  }
}
global_connect
detailed_placement

# TOP TREE BALANCE
# The builder's tree of the top's own registers stays on the clock pin, behind
# a chain of buffers that brings their mean clock arrival at SS to that of the
# partitions' registers: their pins' arrival plus the latency that their views
# give. So the top is balanced to the partitions' registers, not to their pins.
set clock_tree_built 1
read_constraints $sdc
set_propagated_clock [all_clocks]
source flow/common/rc.tcl
estimate_parasitics -placement
set view_latency [view_tree_latency [dict get $block_views ss] core_clk 30]
set partition_pins [lmap iterm $partition_clock_pins {string cat [[$iterm getInst] getName] /core_clk}]
set target [expr {[mean_arrival $partition_pins core_clk ss] + $view_latency}]
set registers {}
set count 0
foreach iterm [lindex [tree_sinks $port_net] 0] {
  if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDF* [[[$iterm getInst] getMaster] getName]]
      && [incr count] % $balance_sample == 0} {
    lappend registers "[[$iterm getInst] getName]/CLK"
  }
}
set arrival [mean_arrival $registers core_clk ss]
set loads $tree_roots
lassign [pin_centre $loads] root_x root_y
set step 0
while {$arrival < $target - $balance_tolerance && $step < $balance_limit} {
  incr step
  clock_buffer core_clock_balance$step $trunk_buffer $root_x $root_y $port_net $loads
  set loads [list [[$block findInst core_clock_balance$step] findITerm A]]
  lappend trunk_cells core_clock_balance$step
  estimate_parasitics -placement
  set arrival [mean_arrival $registers core_clk ss]
}
puts [format "clock: %d balance buffers, top registers %.1f ps against partition registers %.1f ps at SS" \
  $step $arrival $target]
set_dont_touch [get_cells $trunk_cells]

# MACRO CLOCK BUFFERS
# Each macro clock pin gets a buffer of its own beside the pin, a sibling of the
# nearest leaf that clocks registers, among the leaves of core_clk that no
# clock gate feeds. A gated leaf would clock the macro only when some other
# register's enable is high. Hung on the leaf itself, four macro pins and their
# wires broke the slew limit on its registers.
proc ungated {inst clock} {
  while {1} {
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [expr {[$bterm getName] eq $clock}]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|CKBUF|HB)} [[$driver getMaster] getName]]} {
      return 0
    }
    set inst $driver
  }
}

set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]] || ![ungated $inst core_clk]} {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      lappend leaves [list {*}[pin_centre [list [$inst findITerm Y]]] $inst]
      break
    }
  }
}
if {[llength $leaves] == 0} {
  utl::error FLW 60 "clock: no ungated register leaf for the macro clock pins"
}
puts "clock: [llength $leaves] ungated register leaves for [llength $macro_clock_pins] macro clock pins"
set count 0
foreach iterm $macro_clock_pins {
  set box [$iterm getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set best ""
  set best_distance 1e9
  foreach leaf $leaves {
    set distance [expr {abs([lindex $leaf 0] - $x) + abs([lindex $leaf 1] - $y)}]
    if {$distance < $best_distance} {
      set best [lindex $leaf 2]
      set best_distance $distance
    }
  }
  set macro_box [[$iterm getInst] getBBox]
  set west [ord::dbu_to_microns [$macro_box xMin]]
  set east [ord::dbu_to_microns [$macro_box xMax]]
  if {$x - $west < $east - $x} {
    set x [expr {$west - $macro_halo_x - $macro_buffer_gap}]
  } else {
    set x [expr {$east + $macro_halo_x + $macro_buffer_gap}]
  }
  incr count
  clock_buffer core_clock_macro$count [[$best getMaster] getName] $x $y [[$best findITerm A] getNet] [list $iterm]
}
global_connect
detailed_placement

# CONSTRAINTS BEHIND THE TREE
read_constraints $sdc
set_propagated_clock [all_clocks]
hold_test_pins

# REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin $hold_margin
detailed_placement

# REPORTS
report_clock_skew > $reports/clock_skew.rpt
report_clock_latency > $reports/clock_latency.rpt
report_clock_pins $partition_pins core_clk $reports/clock_partition_pins.rpt
report_checks -path_delay max -corner ss -group_path_count 20 > $reports/clock_setup_ss.rpt
report_checks -path_delay min -corner ff -group_path_count 20 > $reports/clock_hold_ff.rpt
report_check_types -max_delay -min_delay -max_slew -max_capacitance -max_fanout > $reports/clock_checks.rpt
report_design_area > $reports/clock_area.rpt

# CHECKS
check_legal
check_supplies
check_constraints
