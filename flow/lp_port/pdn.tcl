# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# CORE GRID
# The M5 straps are the partition's supply pins, which the top joins from M6.
define_pdn_grid -name core -pins M5 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# RETRY MACROS
# The core straps run on over the macros, and these vias drop them onto the
# macros' M4 supply pins.
define_pdn_grid -name retry_macros -macro -cells {fakeram.*} -grid_over_boundary
add_pdn_connect -grid retry_macros -layers {M4 M5}

pdngen
check_supplies
