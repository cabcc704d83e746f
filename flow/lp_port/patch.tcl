source flow/common/scan.tcl
source flow/common/lane_delay.tcl
set reports $build_dir/reports
file mkdir $reports
set block [ord::get_db_block]
set rules $platform/rcx_patterns.rules
set patch_file $::env(ECO_PATCH)

set_routing_layers -signal ${min_routing_layer}-${max_routing_layer} -clock M4-${max_routing_layer}

# The lane pins are judged at the top's load, as the last stage of the
# release left them.
read_sdc constraints/lp_port.lane_load.sdc

# START STATE
# Place, size and wire of every cell and net of the release, to tell at the
# end what the patch and the router changed.
remove_fillers
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [$inst getLocation] [$inst getOrient] \
    [[$inst getMaster] getName] [$inst getPlacementStatus] [$inst isDoNotTouch]]
}

proc wire_signature {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  return [list [$wire getLength] [$wire length] [$wire count]]
}

set start_wires [dict create]
set start_net_flags [dict create]
foreach net [$block getNets] {
  dict set start_wires [$net getName] [wire_signature $net]
  dict set start_net_flags [$net getName] [$net isDoNotTouch]
}

# Worst setup and hold slack, at SS and FF, over all path groups.
proc worst_slacks {} {
  set result {}
  foreach {delay corner} {max ss min ff max ff min ss} {
    set worst ""
    foreach path [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    lappend result [format %.1f $worst]
  }
  return $result
}

extract_parasitics -for_timing -ext_model_file $rules
set start_slacks [worst_slacks]
puts "patch: release slacks setup ss, hold ff, setup ff, hold ss: $start_slacks"

# PATCH COMMANDS
# Names may come as the netlist writes them or as the database keeps them,
# with the brackets of an escaped name behind backslashes.
proc db_name {name} {
  return [string map {[ \\[ ] \\]} [string map {\\[ [ \\] ]} $name]]
}

proc name_forms {name} {
  return [lsort -unique [list $name [db_name $name] [string map {\\[ [ \\] ]} $name]]]
}

proc patch_inst {name} {
  foreach form [name_forms $name] {
    set inst [[ord::get_db_block] findInst $form]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  utl::error FLW 71 "patch: no cell $name"
}

proc patch_net {name} {
  foreach form [name_forms $name] {
    set net [[ord::get_db_block] findNet $form]
    if {$net ne "NULL"} {
      return $net
    }
  }
  utl::error FLW 72 "patch: no net $name"
}

proc pin_set {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# Every net is noted with its pins before its first change, and its wire is
# taken off at the end only if its pins differ then.
proc note_net {net} {
  if {![dict exists $::net_pins [$net getName]]} {
    dict set ::net_pins [$net getName] [pin_set $net]
  }
}

set net_pins [dict create]
set new_cells [dict create]
set patch_cells {}
set patch_clocks {}
set patch_scan [dict create]
set patch_drops {}
set dropped_nets {}
set patch_renames {}
set old_pins 0

proc eco_net {name} {
  foreach form [name_forms $name] {
    if {[[ord::get_db_block] findNet $form] ne "NULL"} {
      utl::error FLW 70 "patch: net $name exists"
    }
  }
  set net [odb::dbNet_create [ord::get_db_block] [db_name $name]]
  dict set ::net_pins [$net getName] {}
}

proc eco_cell {name master_name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 73 "patch: no cell type $master_name for $name"
  }
  foreach form [name_forms $name] {
    if {[[ord::get_db_block] findInst $form] ne "NULL"} {
      utl::error FLW 70 "patch: cell $name exists"
    }
  }
  set inst [odb::dbInst_create [ord::get_db_block] $master [db_name $name]]
  dict set ::new_cells [$inst getName] 1
  lappend ::patch_cells [$inst getName]
}

proc eco_pin {inst_name pin net_name} {
  set inst [patch_inst $inst_name]
  set mterm [[$inst getMaster] findMTerm $pin]
  if {$mterm eq "NULL" || [$mterm getSigType] in {POWER GROUND}} {
    utl::error FLW 74 "patch: [[$inst getMaster] getName] has no signal pin $pin ($inst_name)"
  }
  set net [patch_net $net_name]
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    note_net $old
    $iterm disconnect
  }
  note_net $net
  $iterm connect $net
  if {![dict exists $::new_cells [$inst getName]]} {
    incr ::old_pins
  }
}

proc eco_clock {inst_name pin ref_name} {
  set inst [patch_inst $inst_name]
  if {![dict exists $::new_cells [$inst getName]]} {
    utl::error FLW 75 "patch: $inst_name takes a clock leaf but is no new cell"
  }
  if {[$inst findITerm $pin] eq "NULL"} {
    utl::error FLW 74 "patch: [[$inst getMaster] getName] has no signal pin $pin ($inst_name)"
  }
  set ref [patch_inst $ref_name]
  if {[dict exists $::new_cells [$ref getName]]} {
    utl::error FLW 75 "patch: clock reference $ref_name is a new cell"
  }
  set ref_clock [$ref findITerm CLK]
  if {$ref_clock eq "NULL" || [$ref_clock getNet] eq "NULL"} {
    utl::error FLW 75 "patch: clock reference $ref_name has no clock"
  }
  lappend ::patch_clocks [list [$inst getName] $pin [$ref getName] [[$ref_clock getNet] getName]]
}

proc eco_scan {inst_name} {
  set inst [patch_inst $inst_name]
  set master [[$inst getMaster] getName]
  if {![dict exists $::new_cells [$inst getName]]} {
    utl::error FLW 76 "patch: $inst_name joins a chain but is no new cell"
  }
  if {![regexp {^DFF[HL]QNx[123]_ASAP7_75t_(R|L|SL)$} $master]} {
    utl::error FLW 76 "patch: $inst_name ($master) has no scan flop of the same drive"
  }
  dict set ::patch_scan [$inst getName] 1
}

proc eco_drop {inst_name} {
  set inst [patch_inst $inst_name]
  if {[dict exists $::new_cells [$inst getName]]} {
    utl::error FLW 77 "patch: $inst_name is a new cell and can't be dropped"
  }
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal] && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
      utl::error FLW 77 "patch: $inst_name still drives [$net getName]"
    }
    note_net $net
    lappend nets $net
  }
  lappend ::patch_drops [$inst getName]
  odb::dbInst_destroy $inst
  foreach net $nets {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      dict unset ::net_pins [$net getName]
      lappend ::dropped_nets [$net getName]
      odb::dbNet_destroy $net
    }
  }
}

# A widened register of the release keeps its cell under the new netlist's
# name. Its place, size and noted pins follow it to the new name.
proc eco_rename {old_name new_name} {
  set inst [patch_inst $old_name]
  set old [$inst getName]
  if {![dict exists $::start_cells $old]} {
    utl::error FLW 85 "patch: $old_name is no cell of the release and can't be renamed"
  }
  set new [db_name $new_name]
  foreach form [name_forms $new_name] {
    if {[[ord::get_db_block] findInst $form] ne "NULL"} {
      utl::error FLW 85 "patch: cell $new_name exists"
    }
  }
  if {![$inst rename $new]} {
    utl::error FLW 85 "patch: $old_name can't take the name $new_name"
  }
  dict set ::start_cells $new [dict get $::start_cells $old]
  dict unset ::start_cells $old
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [dict exists $::net_pins [$net getName]]} {
      set pins {}
      foreach pin [dict get $::net_pins [$net getName]] {
        if {[string equal -length [string length $old/] $pin $old/]} {
          set pin $new/[string range $pin [string length $old/] end]
        }
        lappend pins $pin
      }
      dict set ::net_pins [$net getName] [lsort $pins]
    }
  }
  lappend ::patch_renames [list $old $new]
}

# READ THE PATCH
global_route -start_incremental
source $patch_file
puts "patch: [llength $patch_cells] cells added, [llength $patch_drops] dropped, [llength $patch_renames] renamed,\
  $old_pins pins of release cells reconnected, [llength $patch_clocks] clock pins, [dict size $patch_scan] scan flops"

# Open inputs, loose outputs and nets without exactly one driver stop the
# stage before anything is placed. A cell with two outputs may leave one
# unloaded.
proc drives_load {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"
        && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
      return 1
    }
  }
  return 0
}

set clock_pins [dict create]
foreach item $patch_clocks {
  dict set clock_pins [lindex $item 0]/[lindex $item 1] 1
}
foreach name $patch_cells {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] ne "NULL"} {
      continue
    }
    set pin $name/[[$iterm getMTerm] getName]
    if {[$iterm isInputSignal] && ![dict exists $clock_pins $pin]} {
      utl::error FLW 78 "patch: input $pin is left open"
    }
    if {[$iterm isOutputSignal] && ![dict exists $patch_scan $name] && ![drives_load [$block findInst $name]]} {
      utl::error FLW 78 "patch: output $pin drives nothing"
    }
  }
}
dict for {name before} $net_pins {
  set net [$block findNet $name]
  set drivers 0
  set loads 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
      set driver [[$iterm getInst] getName]
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {$drivers != 1} {
    utl::error FLW 79 "patch: net $name has $drivers drivers"
  }
  if {$loads == 0 && ![dict exists $patch_scan $driver] && ![drives_load [$block findInst $driver]]} {
    utl::error FLW 79 "patch: net $name drives nothing"
  }
}
foreach inst [$block getInsts] {
  if {[regexp {^DFF[HL]QNx} [[$inst getMaster] getName]] && ![dict exists $patch_scan [$inst getName]]} {
    utl::error FLW 80 "patch: register [$inst getName] joins no scan chain"
  }
}

# RELEASE DRIVERS
# A release gate that the patch gives four or more new loads keeps only its
# release loads, and a copy of it beside them drives the new ones. Without the
# copy, the enable of the new echo registers took 29 loads on one AND3 and
# slowed the release's own paths through it as well.
set clone_loads 4
set clones 0
dict for {name before} $net_pins {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
    continue
  }
  set driver ""
  set new_loads {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver $inst
    } elseif {[$iterm isInputSignal] && [dict exists $new_cells [$inst getName]]} {
      lappend new_loads $iterm
    }
  }
  if {$driver eq "" || [dict exists $new_cells [$driver getName]] || [llength $new_loads] < $clone_loads
      || [$driver findITerm CLK] ne "NULL" || [[$driver getMaster] isBlock]
      || [llength [lsearch -all -inline -exact [lmap iterm [$driver getITerms] {$iterm isOutputSignal}] 1]] != 1} {
    continue
  }
  incr clones
  set clone [odb::dbInst_create $block [$driver getMaster] eco_clone_$clones]
  set clone_net [odb::dbNet_create $block eco_clone_net_$clones]
  dict set net_pins [$clone_net getName] {}
  foreach iterm [$driver getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [$clone findITerm [[$iterm getMTerm] getName]]
    if {[$iterm isOutputSignal]} {
      $pin connect $clone_net
    } else {
      note_net [$iterm getNet]
      $pin connect [$iterm getNet]
    }
  }
  foreach iterm $new_loads {
    $iterm disconnect
    $iterm connect $clone_net
  }
  dict set new_cells [$clone getName] 1
  lappend patch_cells [$clone getName]
}
puts "patch: $clones release gates copied for their new loads"

# SCAN FLOPS
# The swap ties SE to the scan_en port for now; each flop takes the scan_en
# branch of its chain neighbour once it is stitched.
note_net [[$block findBTerm scan_en] getNet]
swap_scan_flops scan_en

# PLACEMENT
# Each new cell starts at the centre of the cells that it connects to, new
# cells included once they have a place, over data nets of small fanout. Scan
# pins don't count, since the swap has left SE on the scan_en port. The
# legalizer then moves only new cells, with every other cell locked.
proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc neighbour_centre {inst targets {fanout 20}} {
  set x 0.0
  set y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > $fanout
        || [[$iterm getMTerm] getName] in {SE SI}} {
      continue
    }
    set points {}
    foreach other [$net getITerms] {
      set cell [$other getInst]
      set name [$cell getName]
      if {$name eq [$inst getName]} {
        continue
      }
      if {[dict exists $targets $name]} {
        lappend points [dict get $targets $name]
      } elseif {![dict exists $::new_cells $name] && [$cell isPlaced]} {
        lappend points [inst_centre $cell]
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    }
    foreach point $points {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
      incr count
    }
  }
  if {$count == 0} {
    # A tie cell may drive only nets of large fanout.
    if {$fanout < 1000000} {
      return [neighbour_centre $inst $targets 1000000]
    }
    return ""
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

set targets [dict create]
set open $patch_cells
while {[llength $open] > 0} {
  set found [dict create]
  set left {}
  foreach name $open {
    set centre [neighbour_centre [$block findInst $name] $targets]
    if {$centre eq ""} {
      lappend left $name
    } else {
      dict set found $name $centre
    }
  }
  if {[dict size $found] == 0} {
    utl::error FLW 81 "patch: [llength $left] new cells reach no placed cell, such as [lindex $left 0]"
  }
  set targets [dict merge $targets $found]
  set open $left
}
for {set pass 0} {$pass < 5} {incr pass} {
  foreach name $patch_cells {
    dict set targets $name [neighbour_centre [$block findInst $name] $targets]
  }
}

set core [$block getCoreArea]
foreach name $patch_cells {
  set inst [$block findInst $name]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  lassign [dict get $targets $name] x y
  set x [expr {min(max(round($x - $width / 2.0), [$core xMin]), [$core xMax] - $width)}]
  set y [expr {min(max(round($y - $height / 2.0), [$core yMin]), [$core yMax] - $height)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc lock_release_cells {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $::start_cells [$inst getName]] && [$inst isPlaced]} {
      $inst setPlacementStatus LOCKED
    }
  }
}

proc unlock_release_cells {} {
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $::start_cells $name]} {
      $inst setPlacementStatus [lindex [dict get $::start_cells $name] 3]
    }
  }
}

# Release cells that moved or changed size; none may.
proc check_release_cells {} {
  set moved 0
  set resized 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $::start_cells $name]} {
      continue
    }
    lassign [dict get $::start_cells $name] location orient master
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
      incr moved
      puts "patch: release cell $name moved"
    }
    if {[[$inst getMaster] getName] ne $master} {
      incr resized
      puts "patch: release cell $name changed from $master to [[$inst getMaster] getName]"
    }
  }
  if {$moved + $resized > 0} {
    utl::error FLW 82 "patch: $moved release cells moved and $resized changed their size"
  }
}

lock_release_cells
detailed_placement
unlock_release_cells
check_release_cells
global_connect

set displacement {}
foreach name $patch_cells {
  lassign [dict get $targets $name] x y
  lassign [inst_centre [$block findInst $name]] placed_x placed_y
  lappend displacement [expr {hypot($placed_x - $x, $placed_y - $y) / [$block getDbUnitsPerMicron]}]
}
set displacement [lsort -real $displacement]
puts [format "patch: %d new cells placed, %.2f um from their targets at most, median %.2f um" \
  [llength $displacement] [lindex $displacement end] [lindex $displacement [expr {[llength $displacement] / 2}]]]

# CLOCK LEAVES
# A clock net's source: the port, or the output of a clock gate or other cell,
# above its buffers and inverters, and whether it arrives inverted.
proc clock_root {net} {
  set inverted 0
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return "[$bterm getName] $inverted"
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return "[$net getName] $inverted"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|HB|INV|CKINV)} $master]} {
      return "[$inst getName]/[[$driver getMTerm] getName] $inverted"
    }
    if {[string match *INV* $master]} {
      set inverted [expr {!$inverted}]
    }
    set net [[$inst findITerm A] getNet]
  }
}

# Leaf nets of the release's trees by source: every net on the clock pin of a
# register or clock gate.
set leaves [dict create]
set leaf_roots [dict create]
foreach inst [$block getInsts] {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL" || [dict exists $new_cells [$inst getName]]} {
    continue
  }
  set net [$clock getNet]
  if {![dict exists $leaf_roots [$net getName]]} {
    set root [clock_root $net]
    dict set leaf_roots [$net getName] $root
    dict lappend leaves $root $net
  }
}

# Distance from a point to the box around a net's clock sinks, in dbu.
proc leaf_distance {net x y} {
  set boxes {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend boxes [[$iterm getInst] getBBox]
    }
  }
  set x_min [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
  set x_max [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
  set y_min [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
  set y_max [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
  set dx [expr {max($x_min - $x, 0, $x - $x_max)}]
  set dy [expr {max($y_min - $y, 0, $y - $y_max)}]
  return [expr {hypot($dx, $dy)}]
}

# The lane leaves of the receive capture and transmit launch flops are held
# as the release sized them, so a new register takes one only where its
# source has no other leaf.
foreach item $patch_clocks {
  lassign $item name pin ref_name ref_net
  set inst [$block findInst $name]
  set root [dict get $leaf_roots $ref_net]
  set candidates {}
  foreach net [dict get $leaves $root] {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![$driver isDoNotTouch]} {
      lappend candidates $net
    }
  }
  if {[llength $candidates] == 0} {
    set candidates [dict get $leaves $root]
  }
  lassign [inst_centre $inst] x y
  set best ""
  foreach net $candidates {
    set distance [leaf_distance $net $x $y]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    note_net [$iterm getNet]
    $iterm disconnect
  }
  note_net $best
  $iterm connect $best
  puts [format "patch: %s/%s on %s of %s, %.2f um off its sinks" $name $pin [$best getName] \
    [lindex $root 0] [expr {$best_distance / [$block getDbUnitsPerMicron]}]]
}

# SCAN CHAINS
# Each new scan flop breaks one hop A -> B of a chain of its clock, which
# becomes A -> new -> B. The hop is the one with the least detour among those
# whose B shares the new flop's clock leaf, or among all if none does, so that
# the shift path into B keeps its clock path.
proc chain_hops {index} {
  set block [ord::get_db_block]
  set hops {}
  set previous "scan_in\[$index\]"
  set net [[$block findBTerm $previous] getNet]
  while {[set inst [scan_load $net]] ne ""} {
    lappend hops [list $previous [$inst getName]]
    set previous [$inst getName]
    set net [[$inst findITerm QN] getNet]
  }
  return $hops
}

proc chain_point {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    return [inst_centre $inst]
  }
  set box [[$block findBTerm $name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc distance {a b} {
  return [expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}]
}

set chain_hops [dict create]
foreach name $patch_cells {
  if {![dict exists $patch_scan $name]} {
    continue
  }
  set inst [$block findInst $name]
  set domain [scan_domain $inst]
  set leaf [[$inst findITerm CLK] getNet]
  set here [inst_centre $inst]
  set best ""
  dict for {index clock} $scan_chain_clocks {
    if {"$clock:H" ne $domain} {
      continue
    }
    if {![dict exists $chain_hops $index]} {
      dict set chain_hops $index [chain_hops $index]
    }
    set position 0
    foreach hop [dict get $chain_hops $index] {
      lassign $hop from to
      set to_inst [$block findInst $to]
      set shared [expr {[[$to_inst findITerm CLK] getNet] eq $leaf ? 0 : 1}]
      set from_point [chain_point $from]
      set to_point [chain_point $to]
      set detour [expr {[distance $from_point $here] + [distance $here $to_point] - [distance $from_point $to_point]}]
      set cost [list $shared $detour]
      if {$best eq "" || [lindex $cost 0] < [lindex $best_cost 0]
          || ([lindex $cost 0] == [lindex $best_cost 0] && [lindex $cost 1] < [lindex $best_cost 1])} {
        set best [list $index $position $from $to]
        set best_cost $cost
      }
      incr position
    }
  }
  if {$best eq ""} {
    utl::error FLW 83 "scan: no chain of $domain for $name"
  }
  lassign $best index position from to

  set to_inst [$block findInst $to]
  set feed [[$to_inst findITerm SI] getNet]
  note_net $feed
  [$to_inst findITerm SI] disconnect
  [$inst findITerm SI] connect $feed
  set output [$inst findITerm QN]
  if {[$output getNet] eq "NULL"} {
    set chain_net [odb::dbNet_create $block "scan_chain_${index}_[$inst getId]"]
    dict set net_pins [$chain_net getName] {}
    $output connect $chain_net
  }
  note_net [$output getNet]
  [$to_inst findITerm SI] connect [$output getNet]

  set enable [[$to_inst findITerm SE] getNet]
  note_net $enable
  [$inst findITerm SE] disconnect
  [$inst findITerm SE] connect $enable

  dict set chain_hops $index [lreplace [dict get $chain_hops $index] $position $position \
    [list $from $name] [list $name $to]]
  puts [format "patch: %s joins chain %d between %s and %s, %.2f um of detour, %s leaf" $name $index $from $to \
    [expr {[lindex $best_cost 1] / [$block getDbUnitsPerMicron]}] [expr {[lindex $best_cost 0] ? "another" : "the same"}]]
}

# ROUTING
# Wires of nets whose pins changed are taken off and routed again. Where the
# router finds no access to a pin (DRT-1231), the nets of that cell lose their
# wires too and the route runs again.
proc changed_nets {} {
  set changed {}
  dict for {name before} $::net_pins {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL" && [pin_set $net] ne $before} {
      lappend changed $net
    }
  }
  return $changed
}

proc route_changes {report} {
  global min_routing_layer max_routing_layer
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $report -bottom_routing_layer $min_routing_layer \
      -top_routing_layer $max_routing_layer} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    set pins [regexp -all -inline {No access point for (\S+?)\.?(?:\s|$)} $log]
    if {$attempt == 3 || [llength $pins] == 0} {
      error $message
    }
    global_route -start_incremental
    foreach {match pin} $pins {
      set inst [[ord::get_db_block] findInst [file dirname $pin]]
      if {$inst eq "NULL"} {
        error $message
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getWire] ne "NULL" && ![$net isSpecial]} {
          odb::dbWire_destroy [$net getWire]
        }
      }
    }
    global_route -end_incremental
    puts "patch: route again after no access to [llength $pins] pins"
  }
}

set rerouted [changed_nets]
foreach net $rerouted {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "patch: [llength $rerouted] nets with changed pins routed again"
global_route -end_incremental
route_changes $reports/patch_drc.rpt

extract_parasitics -for_timing -ext_model_file $rules
set patch_slacks [worst_slacks]
puts "patch: slacks before repair, setup ss, hold ff, setup ff, hold ss: $patch_slacks"

# REPAIR
# Only buffers and the new cells' sizes may mend the new paths: every
# release cell, every clock net and every net whose pins the patch left as
# they were is held.
global_route -start_incremental
set changed [dict create]
foreach net [changed_nets] {
  dict set changed [$net getName] 1
}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$net getSigType] eq "CLOCK" || ([dict exists $start_wires [$net getName]] && ![dict exists $changed [$net getName]])} {
    $net setDoNotTouch 1
  }
}
set masters [dict create]
foreach name $patch_cells {
  dict set masters $name [[[$block findInst $name] getMaster] getName]
}

repair_design
repair_timing -setup -sequence size,buffer,vt_swap -skip_gate_cloning
# The route stage of the release kept the same 5 ps of hold margin.
repair_timing -hold -hold_margin 5

lock_release_cells
detailed_placement
unlock_release_cells
check_release_cells
global_connect

foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name]} {
    $inst setDoNotTouch [lindex [dict get $start_cells $name] 4]
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  $net setDoNotTouch [expr {[dict exists $start_net_flags $name] ? [dict get $start_net_flags $name] : 0}]
}

set repair_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name] && ![dict exists $new_cells $name]} {
    lappend repair_cells $name
  }
}
set resized 0
foreach name $patch_cells {
  if {[[[$block findInst $name] getMaster] getName] ne [dict get $masters $name]} {
    incr resized
  }
}
puts "patch: repair added [llength $repair_cells] buffers and resized $resized new cells"

global_route -end_incremental
route_changes $reports/patch_drc.rpt

# FILL
filler_placement {DECAP*_ASAP7_75t_* FILLER*_ASAP7_75t_*}
global_connect

# COUNTS
# Release cells are compared by name, so the fill, which is placed anew,
# counts neither as added nor as moved.
set wires_changed 0
set wires_new 0
set wires_removed 0
set untouched_changed 0
set pins_changed [dict create]
foreach net $rerouted {
  dict set pins_changed [$net getName] 1
}
dict for {name signature} $start_wires {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    incr wires_removed
  } elseif {[wire_signature $net] ne $signature} {
    incr wires_changed
    if {![dict exists $pins_changed $name] && ![dict exists $changed $name]} {
      incr untouched_changed
    }
  }
}
foreach net [$block getNets] {
  if {![dict exists $start_wires [$net getName]]} {
    incr wires_new
  }
}

utl::teeStringBegin
set drc [detailed_route -check_only -output_drc $reports/patch_drc_final.rpt -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer]
set log [utl::teeStringEnd]
if {![string is integer -strict $drc]} {
  set counts [regexp -all -inline {[Nn]umber of violations = (\d+)} $log]
  if {[llength $counts] == 0} {
    utl::error FLW 84 "patch: the router's check gave no count of violations"
  }
  set drc [lindex $counts end]
}
set antennas [check_antennas -report_file $reports/patch_antennas.rpt]
set wiring [check_wiring]

# REPORTS
extract_parasitics -for_timing -ext_model_file $rules
set final_slacks [worst_slacks]
report_checks -path_delay max -corner ss -group_path_count 20 > $reports/patch_setup_ss.rpt
report_checks -path_delay min -corner ff -group_path_count 20 > $reports/patch_hold_ff.rpt
report_checks -path_delay max -corner ff -group_path_count 20 > $reports/patch_setup_ff.rpt
report_checks -path_delay min -corner ss -group_path_count 20 > $reports/patch_hold_ss.rpt
report_clock_skew > $reports/patch_clock_skew.rpt
report_clock_latency > $reports/patch_clock_latency.rpt
report_lane_skew $reports/patch_lane_skew.rpt
report_check_types -max_delay -min_delay -max_slew -max_capacitance -max_fanout > $reports/patch_checks.rpt
report_design_area > $reports/patch_area.rpt
write_verilog $build_dir/patch.v

set cell_list [open $reports/patch_cells.txt w]
foreach name $patch_cells {
  puts $cell_list "$name [[[$block findInst $name] getMaster] getName] patch"
}
foreach name $repair_cells {
  puts $cell_list "$name [[[$block findInst $name] getMaster] getName] repair"
}
close $cell_list

set summary [open $reports/patch_summary.rpt w]
puts $summary "patch $patch_file"
puts $summary "cells_added [expr {[llength $patch_cells] + [llength $repair_cells]}] patch [llength $patch_cells] repair [llength $repair_cells]"
puts $summary "cells_dropped [llength $patch_drops]"
puts $summary "cells_renamed [llength $patch_renames]"
puts $summary "release_pins_reconnected $old_pins"
puts $summary "new_cells_resized_by_repair $resized"
puts $summary "release_cells_moved 0"
puts $summary "release_cells_resized 0"
puts $summary "nets_pins_changed [llength $rerouted]"
puts $summary "nets_rerouted $wires_changed untouched_by_patch $untouched_changed removed $wires_removed new $wires_new"
puts $summary "drc_after_route $drc"
puts $summary "antenna_violations $antennas"
puts $summary "wiring_faults $wiring"
puts $summary "slack_ps setup_ss hold_ff setup_ff hold_ss"
puts $summary "release $start_slacks"
puts $summary "patched_before_repair $patch_slacks"
puts $summary "final $final_slacks"
close $summary

# CHECKS
check_legal
check_supplies
