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
  set faults [regexp -all -inline -line {^\[(?:WARNING|ERROR) STA-\d+\].*$} $messages]
  if {[llength $faults] > 0} {
    utl::error FLW 1 "constraints: [llength $faults] commands of $file match nothing or do nothing"
  }
}

proc check_constraints {} {
  utl::redirectStringBegin
  check_setup
  set messages [utl::redirectStringEnd]
  set faults 0
  foreach line [split $messages "\n"] {
    # Notes on library arcs and on block views that the timer prints as it
    # builds its graph, which say nothing of the constraints.
    if {$line eq "" || [regexp {^\[WARNING STA-(1122|3792)\]} $line]} {
      continue
    }
    puts $line
    incr faults
  }
  if {$faults > 0} {
    utl::error FLW 2 "constraints: check_setup found $faults kinds of unconstrained or unclocked pins"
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
