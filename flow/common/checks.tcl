# Notes on library arcs and on block views that the timer prints whenever it
# builds its graph, which say nothing of the constraints.
set timer_notes {^\[WARNING STA-(1122|3792)\]}

# The constraints run as Tcl at the top level and use names of their own, such as
# queue_macros, so every variable that the flow had before is put back after them.
proc read_constraints {file} {
  set saved {}
  foreach name [info globals] {
    if {[array exists ::$name]} {
      lappend saved $name array [array get ::$name]
    } elseif {[info exists ::$name]} {
      lappend saved $name scalar [set ::$name]
    }
  }
  utl::teeStringBegin
  read_sdc $file
  set messages [utl::teeStringEnd]
  foreach {name kind value} $saved {
    if {$kind eq "array"} {
      array set ::$name $value
    } else {
      set ::$name $value
    }
  }
  set faults {}
  foreach line [regexp -all -inline -line {^\[(?:WARNING|ERROR) STA-\d+\].*$} $messages] {
    if {![regexp $::timer_notes $line]} {
      lappend faults $line
    }
  }
  if {[llength $faults] > 0} {
    utl::error FLW 1 "constraints: [llength $faults] commands of $file match nothing or do nothing"
  }
}

# Output ports that carry a generated clock, such as the forwarded lane clocks,
# are the sources of their clocks and take no output delay.
proc clock_ports {} {
  set ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend ports [get_full_name $source]
    }
  }
  return $ports
}

proc check_constraints {} {
  utl::redirectStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
  set messages [utl::redirectStringEnd]
  set sources [clock_ports]
  set faults {}
  set kind ""
  foreach line [split $messages "\n"] {
    if {$line eq "" || [regexp $::timer_notes $line]} {
      continue
    }
    if {[regexp {^Warning: There (?:are|is) \d+ (.*)\.$} $line -> kind]} {
      continue
    }
    if {$kind ne "" && [regexp {^\s+(\S+)$} $line -> item]} {
      if {$kind eq "unconstrained endpoints" && $item in $sources} {
        continue
      }
      lappend faults "$kind: $item"
      continue
    }
    lappend faults "unread line: $line"
  }
  foreach fault [lrange $faults 0 19] {
    puts "constraints: $fault"
  }
  if {[llength $faults] > 0} {
    utl::error FLW 2 "constraints: check_setup found [llength $faults] unconstrained or unclocked pins"
  }
}

proc check_supplies {} {
  set block [ord::get_db_block]
  set unconnected 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr unconnected
      }
    }
  }
  if {$unconnected > 0} {
    utl::error FLW 3 "supply: $unconnected supply pins are on no net"
  }
  check_power_grid -net VDD
  check_power_grid -net VSS
}

proc check_legal {} {
  check_placement -verbose
}

# test_mode and scan_en are static in both sign-off modes, so the flow holds
# test_mode at its mission value. scan_en stays free, so that the shift paths
# get hold repair beside the mission paths, while its own paths get the five
# core cycles of one tester cycle, since no sign-off mode times them at the
# core period. A bound from the port outranks the bounds between clocks, which
# a multicycle path would not.
proc hold_test_pins {} {
  set_case_analysis 0 [get_ports test_mode]
  set_max_delay [expr {5 * [get_property [get_clocks core_clk] period]}] -from [get_ports scan_en]
}

# In shift the named inputs may change right at the mean arrival of their
# clock, while the mission constraints give them a later minimum. The flow adds
# the shift minimum beside the mission one, so that hold repair covers both.
proc hold_shift_inputs {inputs} {
  dict for {clock ports} $inputs {
    set_input_delay {*}[at_mean_arrival $clock] -min 0 -add_delay [get_ports $ports]
  }
}
