# Early and late arrival at a port, from report_arrival, after the rising edge
# of a clock: both transitions, or only the rise where the port carries that
# clock itself.
proc port_arrival {port clock scene {rise_only 0}} {
  utl::redirectStringBegin
  report_arrival -scene $scene -digits 2 [get_ports $port]
  set text [utl::redirectStringEnd]
  set early {}
  set late {}
  foreach line [split $text "\n"] {
    if {![regexp "^\\($clock \\^\\)(.*)$" $line -> values]} {
      continue
    }
    foreach {edge pair} [string trim $values] {
      if {$rise_only && $edge ne "r"} {
        continue
      }
      if {[regexp {^(-?[\d.]+):(-?[\d.]+)$} $pair -> min max]} {
        lappend early $min
        lappend late $max
      }
    }
  }
  if {[llength $late] == 0} {
    utl::error FLW 51 "lane delay: no arrival of $clock at $port in $scene"
  }
  return [list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
}

# Data-to-clock skew of a lane at its pins: the latest data bit against the
# early forwarded clock, and the earliest against the late one, as the derates
# allow. The forwarded clock rises half a tx_clk period after the edge that
# launched the data. The common clock path's credit is left out, which widens
# both sides alike and so leaves the choice of delay cell as it is.
proc lane_skew {lane scene} {
  set half [expr {[get_property [get_clocks tx_clk] period] / 2.0}]
  lassign [port_arrival "tx_fclk\[$lane\]" tx_fclk$lane $scene 1] clock_early clock_late
  set data_early {}
  set data_late {}
  set ports [list "tx_valid\[$lane\]"]
  for {set bit [expr {32 * $lane}]} {$bit < 32 * $lane + 32} {incr bit} {
    lappend ports "tx_data\[$bit\]"
  }
  foreach port $ports {
    lassign [port_arrival $port tx_clk $scene] early late
    lappend data_early $early
    lappend data_late $late
  }
  set late_skew [expr {[tcl::mathfunc::max {*}$data_late] - ($clock_early - $half)}]
  set early_skew [expr {[tcl::mathfunc::min {*}$data_early] - ($clock_late - $half)}]
  return [list $early_skew $late_skew]
}

# Puts a delay cell between u_delay and u_invert of a lane's forwarded clock,
# or takes the one there, and keeps the one of the given cells that leaves the
# least skew at either corner.
proc size_lane_delay {lane cells {extracted 0}} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set prefix "u_tx_lane.g_lane\\\[$lane\\\].u_clock_fwd"
  set delay [$block findInst "$prefix.u_delay"]
  set invert [$block findInst "$prefix.u_invert"]
  if {$delay eq "NULL" || $invert eq "NULL"} {
    utl::error FLW 52 "lane delay: lane $lane has no forwarded clock cells"
  }
  set name tx_forward_delay$lane
  set cell [$block findInst $name]
  if {$cell ne "NULL"} {
    unset_dont_touch [get_cells $name]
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

  set best ""
  set best_skew 1e9
  foreach master $cells {
    $cell swapMaster [$db findMaster $master]
    if {!$extracted} {
      estimate_parasitics -placement
    }
    set worst 0.0
    foreach scene {ss ff} {
      foreach skew [lane_skew $lane $scene] {
        set worst [expr {max($worst, abs($skew))}]
      }
    }
    puts "lane delay: lane $lane with $master, worst skew [format %.1f $worst] ps"
    if {$worst < $best_skew} {
      set best $master
      set best_skew $worst
    }
  }
  $cell swapMaster [$db findMaster $best]
  set_dont_touch [get_cells [list $name "$prefix.u_delay" "$prefix.u_invert"]]
  puts "lane delay: lane $lane takes $best, worst skew [format %.1f $best_skew] ps"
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
