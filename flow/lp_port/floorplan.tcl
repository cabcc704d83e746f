# DIE AND ROWS
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y \
    [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
source $platform/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]

# RETRY BUFFER MACROS
# Both stand in the north corners, flush with the core, so that no short row is
# left beside them. The 256x128 holds the payload next to the transmit logic in
# the east half; the 256x32 is mirrored so that its pins face the centre too.
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
  set height [ord::dbu_to_microns [[$inst getMaster] getHeight]]
  switch $master {
    fakeram_256x128 {
      place_macro -macro_name [$inst getName] -orientation R0 \
        -location [list [expr {$core_right - $width}] [expr {$core_top - $height}]]
    }
    fakeram7_256x32 {
      place_macro -macro_name [$inst getName] -orientation MY \
        -location [list $core_left [expr {$core_top - $height}]]
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    if {![$inst isPlaced]} {
      utl::error FLW 31 "floorplan: [$inst getName] has no place in the floorplan"
    }
    $inst setPlacementStatus FIRM
  }
}

# TAPS
tapcell -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -distance $tap_distance -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# SCAN FLOPS
source flow/common/scan.tcl
swap_scan_flops scan_en
