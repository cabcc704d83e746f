source flow/common/lef.tcl
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ADDED CELLS
# The list holds one cell a line, its name first as the database keeps it.
set cells {}
set file [open $::env(PICTURE_CELLS)]
foreach line [split [read $file] "\n"] {
  if {[string trim $line] ne ""} {
    lappend cells [lindex [split $line " "] 0]
  }
}
close $file
if {[llength $cells] == 0} {
  error "picture: $::env(PICTURE_CELLS) lists no cells"
}

set boxes {}
foreach name $cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "picture: no cell $name in $::env(PICTURE_DEF)"
  }
  gui::highlight_inst $name 4
  lappend boxes [$inst getBBox]
}

# VIEW
# Rails, straps, wires, fill and names would cover the cells, so both pictures
# show cells, macros and pins alone: the whole partition, and a close view of
# at least 30 um around the added cells.
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Instances/Physical/Fill cell" visible false
set hidden {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  lappend hidden -display_option [list Layers/$layer false]
}

proc microns {values} {
  return [lmap value $values {expr {double($value) / $::dbu}}]
}

set die [$block getDieArea]
file delete $::env(PICTURE_PNG)
save_image -width 2400 -area [microns [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]] {*}$hidden \
  $::env(PICTURE_PNG)

set x_min [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
set y_min [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
set x_max [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
set y_max [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
set half [expr {max(15 * $dbu, ($x_max - $x_min) / 2 + 5 * $dbu, ($y_max - $y_min) / 2 + 5 * $dbu)}]
set x [expr {($x_min + $x_max) / 2}]
set y [expr {($y_min + $y_max) / 2}]
set area [list [expr {max([$die xMin], $x - $half)}] [expr {max([$die yMin], $y - $half)}] \
  [expr {min([$die xMax], $x + $half)}] [expr {min([$die yMax], $y + $half)}]]
set zoom [file rootname $::env(PICTURE_PNG)]_zoom.png
file delete $zoom
save_image -width 2400 -area [microns $area] {*}$hidden $zoom

foreach picture [list $::env(PICTURE_PNG) $zoom] {
  if {![file exists $picture]} {
    error "picture: $picture was not written"
  }
}
puts "picture: [llength $cells] added cells highlighted"
