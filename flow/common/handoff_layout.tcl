set level $::env(LEVEL)
set out_dir $::env(HANDOFF_DIR)
file mkdir $out_dir
set_thread_count 4
read_db build/$level/eco.odb

# NETLISTS
# The netlist for timing and simulation leaves out the cells without logic,
# while the one for LVS keeps every cell with its supply pins.
write_verilog -remove_cells {FILLER* TAPCELL* DECAP*} $out_dir/$level.v
write_verilog -include_pwr_gnd $out_dir/${level}_lvs.v

# ABSTRACT
# Every layer in use is closed over the die but for the pins, as for the
# partition's own abstract.
if {$::env(HANDOFF_ABSTRACT) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_ABSTRACT)
}
