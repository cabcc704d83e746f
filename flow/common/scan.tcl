proc net_of_port {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "port $name is missing"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Each plain flop becomes the scan flop of the same drive and edge. The scan flops
# have QN alone, as the plain ones here do, so the data path keeps its polarity.
proc swap_scan_flops {scan_enable} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [net_of_port $block $scan_enable]
  set swapped 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(R|L|SL)$} $master -> edge drive vt]} {
      continue
    }
    set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
    set name [$inst getName]
    set connections {}
    foreach pin {CLK D QN} {
      lappend connections $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $enable_net
    incr swapped
  }
  puts "scan: $swapped flops swapped to scan flops"
}

# The port or pin that a clock net comes from, through clock gates, buffers and
# inverters, and whether it arrives inverted.
proc clock_source {net} {
  set inverted 0
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inverted]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return [list [$net getName] $inverted]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|CKBUF)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^(INV|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
      set inverted [expr {!$inverted}]
    } else {
      return [list "[$inst getName]/[[$driver getMTerm] getName]" $inverted]
    }
  }
}

# The flop or port that drives a net, through buffers and inverters.
proc data_source {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# The flops whose outputs reach a net through at most depth combinational
# cells, buffers and inverters not counted.
proc cone_flops {net depth} {
  set found {}
  set driver ""
  if {$net eq "NULL"} {
    return $found
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    return $found
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[$inst findITerm CLK] ne "NULL" && ![string match ICG* $master]} {
    return [list $inst]
  }
  set buffer [regexp {^(BUF|HB|INV)} $master]
  if {!$buffer && $depth == 0} {
    return $found
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend found {*}[cone_flops [$iterm getNet] [expr {$buffer ? $depth : $depth - 1}]]
    }
  }
  return $found
}

proc scan_domain {inst} {
  set source [clock_source [[$inst findITerm CLK] getNet]]
  set edge [string index [[$inst getMaster] getName] 3]
  if {[lindex $source 1]} {
    set edge [expr {$edge eq "H" ? "L" : "H"}]
  }
  return "[lindex $source 0]:$edge"
}

# Removes a net that drives nothing, and the buffers and tie cells that fed only it.
proc remove_unloaded_net {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    if {![regexp {^(BUF|TIE|INV)} [[$inst getMaster] getName]]} {
      continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_unloaded_net $input
    }
  }
}

# Orders flops in a snake through horizontal bands, west to east in even bands.
proc snake_order {insts band} {
  set keyed {}
  foreach inst $insts {
    set box [$inst getBBox]
    set row [expr {int([ord::dbu_to_microns [$box yMin]] / $band)}]
    set x [ord::dbu_to_microns [$box xMin]]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  set result {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend result [lindex $item 2]
  }
  return $result
}

# Stitches the scan flops into the chains on the ports scan_in[i] and scan_out[i].
# The table gives the clock of each chain; a clock with several chains splits its
# flops into vertical strips of equal count, one chain each.
proc stitch_scan_chains {chain_clocks} {
  set block [ord::get_db_block]

  set domains [dict create]
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      dict lappend domains [scan_domain $inst] $inst
    }
  }
  set chains [dict create]
  dict for {index clock} $chain_clocks {
    dict lappend chains "$clock:H" $index
  }
  foreach name [dict keys $domains] {
    if {![dict exists $chains $name]} {
      utl::error FLW 20 "scan: [llength [dict get $domains $name]] flops of $name have no chain"
    }
  }

  # First stages of synchronizers, which no chain may end on: every flop whose
  # data input is reached from a flop of another clock within a few gates (a
  # synchronizer with a synchronous reset has a gate ahead of its first stage)
  set first_stages [dict create]
  dict for {name flops} $domains {
    foreach inst $flops {
      set clock [lindex [clock_source [[$inst findITerm CLK] getNet]] 0]
      foreach source [cone_flops [[$inst findITerm D] getNet] 3] {
        if {[lindex [clock_source [[$source findITerm CLK] getNet]] 0] ne $clock} {
          dict set first_stages [$inst getName] 1
          break
        }
      }
    }
  }
  puts "scan: [dict size $first_stages] synchronizer first stages kept off chain ends"

  dict for {name indices} $chains {
    if {![dict exists $domains $name]} {
      utl::error FLW 22 "scan: chains $indices of $name find no flops"
    }
    set by_x {}
    foreach inst [dict get $domains $name] {
      lappend by_x [list [[$inst getBBox] xMin] $inst]
    }
    set by_x [lsort -integer -index 0 $by_x]
    set total [llength $by_x]
    set count [llength $indices]

    for {set chain 0} {$chain < $count} {incr chain} {
      set index [lindex $indices $chain]
      set strip {}
      foreach item [lrange $by_x [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]] {
        lappend strip [lindex $item 1]
      }
      set order [snake_order $strip 2.7]

      # A synchronizer's first stage never ends a chain
      if {[dict exists $first_stages [[lindex $order end] getName]]} {
        for {set i [expr {[llength $order] - 2}]} {$i >= 0} {incr i -1} {
          if {![dict exists $first_stages [[lindex $order $i] getName]]} {
            set last [lindex $order $i]
            set order [lreplace $order $i $i [lindex $order end]]
            set order [lreplace $order end end $last]
            break
          }
        }
        if {[dict exists $first_stages [[lindex $order end] getName]]} {
          utl::error FLW 21 "scan: chain $index holds only synchronizer first stages"
        }
      }

      set net [net_of_port $block "scan_in\[$index\]"]
      foreach inst $order {
        [$inst findITerm SI] connect $net
        set output [$inst findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
          set net [odb::dbNet_create $block "scan_chain_${index}_[$inst getId]"]
          $output connect $net
        }
      }
      set out_port [$block findBTerm "scan_out\[$index\]"]
      set tie [$out_port getNet]
      $out_port disconnect
      remove_unloaded_net $tie
      $out_port connect $net
      puts "scan: chain $index of $name holds [llength $order] flops"
    }
  }
}

# The scan flop whose SI a net feeds, directly or through buffers and
# inverter pairs.
proc scan_load {net} {
  while {$net ne "NULL"} {
    set buffer ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $inst
      }
      if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
        set buffer $inst
      }
    }
    if {$buffer eq ""} {
      return ""
    }
    set net [[$buffer findITerm Y] getNet]
  }
  return ""
}

# Orders the flops of each chain by the leaf of the clock tree that clocks
# them, once the tree is built. Neighbours on one leaf net share the whole clock
# path, so a shift path between them sees no skew. The leaves follow each other
# in the order in which the placed chain first met them, and the chain keeps its
# last flop, which is never a synchronizer's first stage.
proc order_chains_by_leaf {indices} {
  set block [ord::get_db_block]
  set moved 0
  foreach index $indices {
    set scan_in [[$block findBTerm "scan_in\[$index\]"] getNet]
    set flops {}
    set net $scan_in
    while {[set inst [scan_load $net]] ne ""} {
      lappend flops $inst
      set net [[$inst findITerm QN] getNet]
      if {[llength $flops] > 100000} {
        utl::error FLW 23 "scan: chain $index does not end"
      }
    }
    if {[llength $flops] == 0} {
      utl::error FLW 24 "scan: chain $index holds no flops"
    }

    set last [lindex $flops end]
    set leaves [dict create]
    foreach inst [lrange $flops 0 end-1] {
      dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set order [concat {*}[dict values $leaves] [list $last]]

    set old_nets {}
    foreach inst $order {
      set pin [$inst findITerm SI]
      lappend old_nets [[$pin getNet] getName]
      $pin disconnect
    }
    set net $scan_in
    foreach inst $order {
      [$inst findITerm SI] connect $net
      set net [[$inst findITerm QN] getNet]
    }
    foreach name [lsort -unique $old_nets] {
      set old [$block findNet $name]
      if {$old ne "NULL"} {
        remove_unloaded_net $old
      }
    }
    incr moved [llength $order]
    puts "scan: chain $index ordered over [dict size $leaves] clock leaves"
  }
  return $moved
}

# A scan flop whose output also drives a pin leaves for the next flop of its
# chain through a buffer of its own beside it, so that the chain's wire, which
# may run far, adds nothing to the pin's launch. Returns the buffers.
proc isolate_scan_loads {insts master} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set buffers {}
  foreach inst $insts {
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      utl::error FLW 63 "scan: [$inst getName] drives nothing"
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend loads "[[$iterm getInst] getName]/SI"
      }
    }
    if {[llength $loads] == 0} {
      continue
    }
    set origin [$inst getOrigin]
    lappend buffers [insert_buffer -buffer_cell $master -load_pins [get_pins $loads] \
      -location [list [expr {double([lindex $origin 0]) / $dbu}] [expr {double([lindex $origin 1]) / $dbu}]] \
      -buffer_name scan_isolation -net_name scan_isolation_net]
  }
  set_dont_touch $buffers
  puts "scan: [llength $buffers] scan loads taken off the launch of their flops' pins"
  return $buffers
}
