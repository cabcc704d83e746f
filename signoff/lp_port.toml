include = ["signoff/lp_port.limits.toml", "signoff/lp_port.common.toml"]
design = "designs/lp_port.json"

[files]
synth = "build/lp_port/synth/lp_port.v"
def = "build/lp_port/eco.def"
gds = "build/lp_port/out/lp_port.gds"

# MORE RUNS
# The runs beyond the twelve that the bench has room for.
[[extra_bench]]
top = "dione_lp_tb"
files = ["rtl/lp_vcq_ram.sv", "rtl/lp_vc_queue.sv", "rtl/lp_crossbar.sv",
	"rtl/lp_ring_head.sv", "rtl/lp_top_regs.sv", "rtl/dione_lp.sv",
	"tb/dione_tb_pkg.sv", "tb/phy_channel.sv", "tb/link_partner.sv",
	"tb/router_model.sv", "tb/ring_master.sv", "tb/port_monitor.sv",
	"tb/dione_lp_tb.sv"]
inc = ["tb"]
timescale = "1ns/1ps"
plusargs = ["+test=reset_third", "+test=reset_epoch", "+test=reset_mixed", "+test=reset_burst", "+test=lane_faults",
	"+test=reset_counts", "+test=router_drop", "+test=credit_restart", "+test=cut_packet_reset", "+test=vc_reserve_reset",
	"+test=lane_align", "+test=training_lookalike", "+test=replay_timeout", "+test=tx_reset_short",
	"+test=last_block_marker", "+test=tx_reset_lookalike", "+test=lane_restart", "+test=lane_lookalike",
	"+test=rx_reset_frames", "+test=last_block_index0"]
