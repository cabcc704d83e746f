# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# CORE GRID
# Rails in the strip rise to M5 straps as in the partitions, and M6 straps join
# those and the partitions' M5 pins. M7 to M9 spread the supply from the M9
# straps, which are the top's supply pins and lie under the bumps.
define_pdn_grid -name core -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_m5_width -spacing $strap_m5_spacing \
  -pitch $strap_m5_pitch -offset $strap_m5_offset
# The partitions' north edge, where their pins lie, falls halfway between a
# VDD and a VSS strap on M6. With a strap on that edge the router shorted 121
# wires into those pins against it.
set core_bottom [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] yMin]]
set partition_top [ord::dbu_to_microns [[[[ord::get_db_block] findInst u_port0] getBBox] yMax]]
set strap_m6_offset [format %.3f [expr {fmod($partition_top - $core_bottom - $strap_m6_pitch / 4, $strap_m6_pitch)}]]
add_pdn_stripe -grid core -layer M6 -width $strap_m6_width -pitch $strap_m6_pitch -offset $strap_m6_offset
add_pdn_stripe -grid core -layer M7 -width $strap_m7_width -pitch $strap_m7_pitch -offset 4.0
add_pdn_stripe -grid core -layer M8 -width $strap_m8_width -pitch $strap_m8_pitch -offset 6.0
add_pdn_stripe -grid core -layer M9 -width $strap_m9_width -pitch $strap_m9_pitch -offset 8.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Cut pitches keep the V6 and V8 arrays at the deck's spacing, which the default
# arrays break.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# PARTITIONS
# Each partition draws about 38 mA through the M6 straps that cross its M5
# supply pins. The core's M6 straps over the strip stay thin for the read
# buses, and the partitions get M6 straps of their own, of the widest M6.
define_pdn_grid -name partitions -macro -cells {lp_port} -grid_over_boundary
add_pdn_stripe -grid partitions -layer M6 -width $partition_m6_width -pitch $partition_m6_pitch -offset 1.0
add_pdn_connect -grid partitions -layers {M5 M6}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

# QUEUE MACROS
# Each queue macro draws about 10 mA through its M4 pins, which the core's M5
# straps cross only once or twice. Its own grid drops M5 straps onto every pin
# every 2.4 um and takes them straight up to M8 through M7 straps above the
# macro, so that the current does not run along the M6 straps.
define_pdn_grid -name queue_macros -macro -cells {fakeregfile_128x64} -grid_over_boundary
add_pdn_stripe -grid queue_macros -layer M5 -width $macro_m5_width -spacing $macro_m5_width \
  -pitch $macro_m5_pitch -offset 0.6
add_pdn_stripe -grid queue_macros -layer M7 -width $strap_m7_width -spacing $strap_m7_width \
  -pitch $macro_m7_pitch -offset 0.5
add_pdn_connect -grid queue_macros -layers {M4 M5}
add_pdn_connect -grid queue_macros -layers {M5 M6}
add_pdn_connect -grid queue_macros -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid queue_macros -layers {M7 M8}

pdngen

# PIN EDGES OF THE QUEUE MACROS
# Each queue macro has its pins in one column on M4, 24 nm from its own rails,
# and the pins beside a rail can only be reached by a via from the one M5 track
# over the column. Where a core M6 strap crossed the column those vias had no
# way up, and the router left end-of-line faults on M5 at the same pins of every
# port. The M6 straps are cut from 0.5 um outside the column to 0.25 um inside.
proc clear_supply_wires {layer_name x1 y1 x2 y2} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box xMax] <= $x1 || [$box xMin] >= $x2 || [$box yMax] <= $y1 || [$box yMin] >= $y2} {
          continue
        }
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          if {[$via getBottomLayer] eq $layer || [$via getTopLayer] eq $layer} {
            odb::dbSBox_destroy $box
          }
          continue
        }
        if {[$box getTechLayer] ne $layer} {
          continue
        }
        set type [$box getWireShapeType]
        set box_x1 [$box xMin]
        set box_y1 [$box yMin]
        set box_x2 [$box xMax]
        set box_y2 [$box yMax]
        odb::dbSBox_destroy $box
        if {$box_x1 < $x1} {
          odb::dbSBox_create $swire $layer $box_x1 $box_y1 $x1 $box_y2 $type
        }
        if {$box_x2 > $x2} {
          odb::dbSBox_create $swire $layer $x2 $box_y1 $box_x2 $box_y2 $type
        }
      }
    }
  }
}

set outside [ord::microns_to_dbu 0.5]
set inside [ord::microns_to_dbu 0.25]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    clear_supply_wires M6 [expr {[$box xMin] - $outside}] [$box yMin] [expr {[$box xMin] + $inside}] [$box yMax]
  } else {
    clear_supply_wires M6 [expr {[$box xMax] - $inside}] [$box yMin] [expr {[$box xMax] + $outside}] [$box yMax]
  }
}

check_supplies
