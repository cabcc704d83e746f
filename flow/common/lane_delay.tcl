# Early and late arrival of a pin or port in one corner, after the given edge
# of a clock, over the given transitions (r, f or both).
proc edge_arrival {object clock edge transitions scene} {
  utl::redirectStringBegin
  report_arrival -scene $scene -digits 2 $object
  set text [utl::redirectStringEnd]
  set early {}
  set late {}
  set pattern "^\\($clock [string map {^ \\^} $edge]\\)(.*)$"
  foreach line [split $text "\n"] {
    if {![regexp $pattern $line -> values]} {
      continue
    }
    foreach {transition pair} [string trim $values] {
      if {$transition in $transitions && [regexp {^(-?[\d.]+):(-?[\d.]+)$} $pair -> min max]} {
        lappend early $min
        lappend late $max
      }
    }
  }
  if {[llength $late] == 0} {
    utl::error FLW 51 "lane delay: no arrival of $clock $edge at [get_full_name $object] in $scene"
  }
  return [list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
}

# Data-to-clock skew of a lane at its pins, as the lane check counts it: the
# latest data bit against the early forwarded clock and the earliest against the
# late one, on both of the clock's edges, with the derates on the path that
# data and clock share below the lane's leaf given back. The forwarded clock is
# tx_clk inverted, so it falls a whole period after the edge that launched the
# data and rises half a period after it, where the PHY samples.
proc lane_skew {lane scene} {
  set period [get_property [get_clocks tx_clk] period]
  set data_early {}
  set data_late {}
  set ports [list "tx_valid\[$lane\]"]
  for {set bit [expr {32 * $lane}]} {$bit < 32 * $lane + 32} {incr bit} {
    lappend ports "tx_data\[$bit\]"
  }
  foreach port $ports {
    lassign [edge_arrival [get_ports $port] tx_clk ^ {r f} $scene] early late
    lappend data_early $early
    lappend data_late $late
  }
  set data_early [tcl::mathfunc::min {*}$data_early]
  set data_late [tcl::mathfunc::max {*}$data_late]

  lassign [edge_arrival [get_pins tx_clock_lane$lane/Y] tx_clk ^ r $scene] common_early common_late
  set credit [expr {$common_late - $common_early}]

  set clock [get_ports "tx_fclk\[$lane\]"]
  lassign [edge_arrival $clock tx_fclk$lane v f $scene] fall_early fall_late
  lassign [edge_arrival $clock tx_fclk$lane ^ r $scene] rise_early rise_late
  set early_skew [expr {$data_early - max($fall_late - $period, $rise_late - $period / 2.0) + $credit}]
  set late_skew [expr {$data_late - min($fall_early - $period, $rise_early - $period / 2.0) - $credit}]
  return [list $early_skew $late_skew]
}

# Puts a delay cell between u_delay and u_invert of a lane's forwarded clock,
# or takes the one there, and keeps the pair of delay cell and inverter, of the
# given cells, that leaves the least skew at either corner. Without inverters
# the lane keeps its own. The HB cells alone step by about 25 ps at SS. Their
# threshold flavours and the inverter's size, which also sets how far the
# clock's rise lags its fall at the pin, fill in the steps to 5 ps at most.
proc size_lane_delay {lane cells {extracted 0} {inverters {}}} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set prefix "u_tx_lane.g_lane\\\[$lane\\\].u_clock_fwd"
  set delay [$block findInst "$prefix.u_delay"]
  set invert [$block findInst "$prefix.u_invert"]
  if {$delay eq "NULL" || $invert eq "NULL"} {
    utl::error FLW 52 "lane delay: lane $lane has no forwarded clock cells"
  }
  if {[llength $inverters] == 0} {
    set inverters [list [[$invert getMaster] getName]]
  }
  set name tx_forward_delay$lane
  set cell [$block findInst $name]
  if {$cell ne "NULL"} {
    unset_dont_touch [get_cells [list $name "$prefix.u_invert"]]
  } else {
    set cell [odb::dbInst_create $block [$db findMaster [lindex $cells 0]] $name]
    set box [$invert getBBox]
    $cell setLocation [$box xMax] [$box yMin]
    $cell setPlacementStatus PLACED
    set middle [[$delay findITerm Y] getNet]
    [$invert findITerm A] disconnect
    [$cell findITerm A] connect $middle
    set output [odb::dbNet_create $block ${name}_out]
    [$cell findITerm Y] connect $output
    [$invert findITerm A] connect $output
  }

  # A swap keeps each cell where it stands, so the wires are estimated once.
  if {!$extracted} {
    estimate_parasitics -placement
  }
  set best {}
  set best_skew 1e9
  foreach inverter $inverters {
    $invert swapMaster [$db findMaster $inverter]
    foreach master $cells {
      $cell swapMaster [$db findMaster $master]
      set worst 0.0
      foreach scene {ss ff} {
        foreach skew [lane_skew $lane $scene] {
          set worst [expr {max($worst, abs($skew))}]
        }
      }
      if {$worst < $best_skew} {
        set best [list $master $inverter]
        set best_skew $worst
      }
    }
  }
  lassign $best master inverter
  $cell swapMaster [$db findMaster $master]
  $invert swapMaster [$db findMaster $inverter]
  set_dont_touch [get_cells [list $name "$prefix.u_delay" "$prefix.u_invert"]]
  puts "lane delay: lane $lane takes $master and $inverter of [expr {[llength $cells] * [llength $inverters]}],\
    worst skew [format %.1f $best_skew] ps"
}

proc report_lane_skew {file} {
  set report [open $file w]
  puts $report "lane corner early_skew_ps late_skew_ps"
  for {set lane 0} {$lane < 4} {incr lane} {
    foreach scene {ss ff} {
      lassign [lane_skew $lane $scene] early late
      puts $report [format "%d %s %.1f %.1f" $lane $scene $early $late]
    }
  }
  close $report
}
