include = ["signoff/dione_lp.limits.toml", "signoff/dione_lp.common.toml"]
design = "design.json"

[files]
synth = "build/dione_lp/synth/dione_lp.v"
def = "build/dione_lp/eco.def"
gds = "build/dione_lp/out/dione_lp.gds"

# PARTITION
[[macro]]
name = "lp_port"
lef = "build/lp_port/lp_port.lef"
gds = "build/lp_port/out/lp_port.gds"
lib = { slow = "build/lp_port/out/lp_port_ss.lib", typical = "build/lp_port/out/lp_port_tt.lib", fast = "build/lp_port/out/lp_port_ff.lib" }

# MORE RUNS
# The runs beyond the twelve that the bench has room for.
[[extra_bench]]
top = "dione_lp_tb"
files = ["tb/dione_tb_pkg.sv", "tb/phy_channel.sv", "tb/link_partner.sv",
	"tb/router_model.sv", "tb/ring_master.sv", "tb/port_monitor.sv",
	"tb/dione_lp_tb.sv"]
inc = ["tb"]
timescale = "1ns/1ps"
plusargs = ["+test=reset_third", "+test=reset_epoch", "+test=reset_mixed", "+test=reset_burst", "+test=lane_faults",
	"+test=reset_counts", "+test=router_drop", "+test=credit_restart", "+test=cut_packet_reset", "+test=vc_reserve_reset",
	"+test=lane_align", "+test=training_lookalike", "+test=replay_timeout", "+test=tx_reset_short",
	"+test=last_block_marker", "+test=tx_reset_lookalike", "+test=lane_restart", "+test=lane_lookalike",
	"+test=rx_reset_frames", "+test=last_block_index0"]
