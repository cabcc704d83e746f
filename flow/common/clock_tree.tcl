# Clock pins and tree buffers that a net reaches through the buffers that the
# tree builder added (clkbuf_*). Returns the sink pins and the buffers.
proc tree_sinks {net} {
  set sinks {}
  set buffers {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match clkbuf_* [$inst getName]]} {
        lappend buffers $inst
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        lappend sinks $iterm
      }
    }
  }
  return [list $sinks $buffers]
}

# Removes the tree buffers below a clock net and hangs their sinks on it again.
proc remove_tree {net} {
  lassign [tree_sinks $net] sinks buffers
  foreach iterm $sinks {
    $iterm disconnect
  }
  foreach inst $buffers {
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {$output ne "NULL" && $output ne $net} {
      odb::dbNet_destroy $output
    }
  }
  foreach iterm $sinks {
    $iterm connect $net
  }
  return $sinks
}

# A clock buffer at a point, driven by one net and driving a new one, which
# takes the given sink pins. The new net is named apart from the buffer,
# because a netlist reader refuses a cell and a wire of one name.
proc clock_buffer {name master x y input sinks} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  $inst setOrient R0
  $inst setLocation [expr {[ord::microns_to_dbu $x] - $width / 2}] [expr {[ord::microns_to_dbu $y] - $height / 2}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $output
  }
  return $output
}

# Centre of a list of pins, in microns.
proc pin_centre {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set count [llength $iterms]
  return [list [ord::dbu_to_microns [expr {round($x / $count)}]] [ord::dbu_to_microns [expr {round($y / $count)}]]]
}

# Splits sink pins into groups of about the given size, in vertical strips
# ordered by x and, inside a strip, by y.
proc sink_groups {iterms size} {
  set keyed {}
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    lappend keyed [list [$box xMin] [$box yMin] $iterm]
  }
  set keyed [lsort -integer -index 0 $keyed]
  set count [expr {max(1, round(double([llength $keyed]) / $size))}]
  set groups {}
  for {set i 0} {$i < $count} {incr i} {
    set strip [lrange $keyed [expr {$i * [llength $keyed] / $count}] [expr {($i + 1) * [llength $keyed] / $count - 1}]]
    lappend groups [lmap item [lsort -integer -index 1 $strip] {lindex $item 2}]
  }
  return $groups
}

# Early and late arrival of a clock's rising edge at a pin in one corner.
proc clock_arrival {pin clock scene} {
  utl::redirectStringBegin
  report_arrival -scene $scene -digits 2 [get_pins $pin]
  set text [utl::redirectStringEnd]
  if {![regexp "\\($clock \\^\\) r (-?\[\\d.\]+):(-?\[\\d.\]+)" $text -> early late]} {
    utl::error FLW 53 "clock arrival: no arrival of $clock at $pin in $scene"
  }
  return [list $early $late]
}

# Mean of early and late arrival over pins, in one corner.
proc mean_arrival {pins clock scene} {
  set total 0.0
  foreach pin $pins {
    lassign [clock_arrival $pin $clock $scene] early late
    set total [expr {$total + ($early + $late) / 2.0}]
  }
  return [expr {$total / [llength $pins]}]
}

proc report_clock_pins {pins clock file} {
  set report [open $file w]
  puts $report "pin corner early_ps late_ps"
  foreach pin $pins {
    foreach scene {ss ff} {
      puts $report "$pin $scene [clock_arrival $pin $clock $scene]"
    }
  }
  close $report
}

# Latency of a block's clock tree from its timing view: the mean of the
# shortest and the longest clock tree path of the pin, at a given input slew.
proc view_tree_latency {view pin slew} {
  set file [open $view]
  set text [read $file]
  close $file
  if {![regexp "pin\\(\"$pin\"\\) \\x7b(.*?)\n    \\x7d" $text -> group]} {
    utl::error FLW 55 "view: no pin $pin in $view"
  }
  set latency {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    if {![regexp "timing_type : $kind;\\s*cell_rise\\((\\w+)\\) \\x7b\\s*values\\(\"(\[^\"\]*)\"" $group -> template values]} {
      utl::error FLW 56 "view: no $kind at $pin in $view"
    }
    regexp "lu_table_template\\($template\\) \\x7b\[^\\x7d\]*index_1\\(\"(\[^\"\]*)\"" $text -> index
    set index [split $index ,]
    set values [split $values ,]
    set value [lindex $values end]
    for {set i 1} {$i < [llength $index]} {incr i} {
      if {$slew <= [lindex $index $i]} {
        set x0 [lindex $index [expr {$i - 1}]]
        set x1 [lindex $index $i]
        set y0 [lindex $values [expr {$i - 1}]]
        set y1 [lindex $values $i]
        set value [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
        break
      }
    }
    lappend latency $value
  }
  return [expr {([lindex $latency 0] + [lindex $latency 1]) / 2.0}]
}

# Gives groups of sink pins leaves of their own under one root buffer at a
# clock's input pin, off the tree that the builder made, and removes the tree
# buffers that are left without loads. Groups are given as name and pins.
proc pin_clock_tree {port prefix root_master leaf_master height groups} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set box [$bterm getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set root [clock_buffer ${prefix}_root $root_master $x $height [$bterm getNet] {}]
  set cells [list ${prefix}_root]
  foreach {name sinks} $groups {
    clock_buffer ${prefix}_$name $leaf_master {*}[pin_centre $sinks] $root $sinks
    lappend cells ${prefix}_$name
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
  set_dont_touch [get_cells $cells]
}
