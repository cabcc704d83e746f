# DIE AND ROWS
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y \
    [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
source $platform/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]

# PARTITIONS
# Port N sits in PHY order from the west, above the band of port buffers on the
# core's south edge, so that its PHY pins drop straight onto the die's south
# edge below it. Its corner stands on the grid of the M4 and M5 tracks, which
# the partition's own pins share, or the router finds no access to them.
set partition_x {}
set partition_y [expr {ceil(($core_bottom + $buffer_band) / $track_grid - 1e-6) * $track_grid}]
foreach inst [$block getInsts] {
  if {[regexp {^u_port(\d+)$} [$inst getName] -> port]} {
    set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
    set x [expr {$partition_left + $port * ($width + $partition_channel)}]
    if {abs($x / $track_grid - round($x / $track_grid)) > 1e-6} {
      utl::error FLW 32 "floorplan: partition $port at x $x is off the track grid"
    }
    dict set partition_x $port $x
    place_macro -macro_name [$inst getName] -orientation R0 -location [list $x $partition_y] -exact
  }
}
if {[dict size $partition_x] != 4} {
  utl::error FLW 30 "floorplan: found [dict size $partition_x] of the four partitions"
}

# QUEUE MACROS
# Each port's three macros stand in the strip above its own partition, flush with
# the core's north edge. The placer moves each onto the tracks of its pins.
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"
      && [regexp {g_queue\[(\d+)\]\..*g_macro\[(\d+)\]} $name -> port macro]} {
    set height [ord::dbu_to_microns [[$inst getMaster] getHeight]]
    set offset [lindex $queue_macros [expr {3 * $macro + 1}]]
    set orientation [lindex $queue_macros [expr {3 * $macro + 2}]]
    place_macro -macro_name [$inst getName] -orientation $orientation \
      -location [list [expr {[dict get $partition_x $port] + $offset}] [expr {$core_top - $height}]]
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    if {[$inst getPlacementStatus] ne "FIRM"} {
      if {![$inst isPlaced]} {
        utl::error FLW 31 "floorplan: [$inst getName] has no place in the floorplan"
      }
      $inst setPlacementStatus FIRM
    }
  }
}

# TAPS
# Row pieces in the 12 um channels are too short for a tap and are dropped, so
# the channels carry wires only.
tapcell -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -distance $tap_distance -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# SCAN FLOPS
source flow/common/scan.tcl
swap_scan_flops scan_en
