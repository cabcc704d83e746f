lassign $argv top out_dir file_list
set views [lrange $argv 3 end]

set_thread_count 4
source tools/inputs.tcl

# CELL CHOICE
# The platform's weak cells stay out. Scan flops and clock gates come only
# from the layout's scan swap and the RTL's wrappers. DFFHQx4 and DFFLQx4
# have no scan twin, and no latch is wanted outside the clock gate cell.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DHL* DLL*}

# REGISTERS
# Every register of the RTL keeps its name and polarity, so that sign-off's
# register-by-register comparison and the equivalence proof pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

set reset_inputs [dict get {
    lp_port {core_rst_n ring_rst_n rx_rst_n tx_rst_n}
    dione_lp {core_rst_n ring_rst_n p0_rx_rst_n p1_rx_rst_n p2_rx_rst_n p3_rx_rst_n p0_tx_rst_n p1_tx_rst_n p2_tx_rst_n p3_tx_rst_n}
} $top]
set_reset_inputs {*}$reset_inputs

# CONSTRAINTS
read_sdc -read_dir /opt/signoff constraints/$top.func.sdc

# An enable that is always on would let synthesis drop its clock gate.
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

# SYNTHESIS
synthesize -stages $out_dir/stages

# RESULTS
write_netlist $out_dir/$top.v
write_reference -findings $out_dir/$top.ref.findings $out_dir/$top.ref.v
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cell_usage.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_self_check > $out_dir/self_check.txt
