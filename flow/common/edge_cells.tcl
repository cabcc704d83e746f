# The register or clock cell that a port meets first: the load of an input and
# the driver of an output, through buffers and inverters.
proc edge_cell {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  set net [$bterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 4} {incr depth} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[$bterm getIoType] eq "INPUT" ? [$iterm isInputSignal] : [$iterm isOutputSignal]} {
        set next $iterm
        break
      }
    }
    if {$next eq ""} {
      return ""
    }
    set inst [$next getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] || [string match DFF* $master]} {
      return $inst
    }
    if {![regexp {^(BUF|INV)} $master]} {
      return ""
    }
    if {[$bterm getIoType] eq "INPUT"} {
      set net [[$inst findITerm Y] getNet]
    } else {
      set net [[$inst findITerm A] getNet]
    }
  }
  return ""
}

# Places the edge cells of the ports, in the order of their pins along the south
# edge, in the lowest rows of the core. Each cell takes the first free place at or
# after its pin, row by row, clear of taps and of the cells placed before it, and
# is held FIRM until the placer has spread the rest.
proc place_edge_cells {ports rows} {
  set block [ord::get_db_block]
  set site [ord::microns_to_dbu 0.054]
  set row_height [ord::microns_to_dbu 0.27]
  set core [$block getCoreArea]

  set occupied [dict create]
  foreach inst [$block getInsts] {
    if {[$inst isFixed]} {
      set box [$inst getBBox]
      set row [expr {([$box yMin] - [$core yMin]) / $row_height}]
      if {$row < $rows} {
        dict lappend occupied $row [list [$box xMin] [$box xMax]]
      }
    }
  }

  set placed 0
  set next_row 0
  foreach port $ports {
    set inst [edge_cell $port]
    if {$inst eq "" || [$inst isFixed]} {
      continue
    }
    set pin [[$block findBTerm $port] getBBox]
    set width [[$inst getMaster] getWidth]
    set target [expr {([$pin xMin] + [$pin xMax]) / 2 - $width / 2}]
    set target [expr {[$core xMin] + (($target - [$core xMin]) / $site) * $site}]

    set done 0
    for {set try 0} {$try < $rows && !$done} {incr try} {
      set row [expr {($next_row + $try) % $rows}]
      set x $target
      set moved 1
      while {$moved} {
        set moved 0
        foreach span [expr {[dict exists $occupied $row] ? [dict get $occupied $row] : {}}] {
          if {$x < [lindex $span 1] && [lindex $span 0] < $x + $width} {
            set x [expr {[$core xMin] + (([lindex $span 1] - [$core xMin] + $site - 1) / $site) * $site}]
            set moved 1
          }
        }
      }
      if {$x - $target <= 4 * $width && $x + $width <= [$core xMax]} {
        set y [expr {[$core yMin] + $row * $row_height}]
        $inst setOrient [expr {$row % 2 ? "MX" : "R0"}]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        dict lappend occupied $row [list $x [expr {$x + $width}]]
        set next_row [expr {$row + 1}]
        set done 1
        incr placed
      }
    }
    if {!$done} {
      utl::error FLW 40 "edge cells: no place near the pin of $port"
    }
  }
  puts "edge cells: $placed placed at their pins"
}

proc release_edge_cells {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
      $inst setPlacementStatus PLACED
    }
  }
}

# Gives the capture flops of each receive lane a leaf buffer of their own, a
# sibling of the tree leaf that clocks most of them, and removes the tree
# buffers that are left without loads. The builder splits a lane over leaves
# whose paths part near the root, and the derates on those unshared paths then
# count as arrival spread (lanes 1 and 2 of lp_port-12 parted at the root
# buffer). Needs the procs of clock_tree.tcl.
proc capture_lane_leaves {master} {
  set block [ord::get_db_block]
  set leaves {}
  for {set lane 0} {$lane < 4} {incr lane} {
    set ports [list "rx_valid\[$lane\]"]
    for {set bit [expr {32 * $lane}]} {$bit < 32 * $lane + 32} {incr bit} {
      lappend ports "rx_data\[$bit\]"
    }
    set sinks {}
    set drivers [dict create]
    foreach port $ports {
      set flop [edge_cell $port]
      if {$flop eq ""} {
        utl::error FLW 41 "capture leaves: $port reaches no capture flop"
      }
      set clock_pin [$flop findITerm CLK]
      lappend sinks $clock_pin
      foreach iterm [[$clock_pin getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          dict incr drivers [[$iterm getInst] getName]
        }
      }
    }
    set leaf [lindex [lsort -stride 2 -index 1 -integer -decreasing $drivers] 0]
    set parent [[[$block findInst $leaf] findITerm A] getNet]
    clock_buffer rx_clock_lane$lane $master {*}[pin_centre $sinks] $parent $sinks
    lappend leaves rx_clock_lane$lane
    puts "capture leaves: lane $lane takes [llength $sinks] flops beside $leaf"
  }

  set removed 1
  while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
      if {![string match clkbuf_* [$inst getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL" || [llength [$output getITerms]] == 1} {
        odb::dbInst_destroy $inst
        if {$output ne "NULL"} {
          odb::dbNet_destroy $output
        }
        set removed 1
      }
    }
  }
  set_dont_touch [get_cells $leaves]
}
