include = ["signoff/lp_port.limits.toml", "signoff/lp_port.common.toml"]
design = "build/eco/designs/lp_port.json"
# The ECO'd netlist keeps release 1.0's CRC trees while the resynthesised one
# has its own, and the miters of two CRC registers took about 200,000
# conflicts to prove, four times the default limit.
patience = 10

[files]
synth = "build/eco/src/build/lp_port/synth/lp_port.v"
def = "build/eco/lp_port/patch.def"
gds = "build/eco/lp_port/out/lp_port.gds"

# FROZEN
# The functional ECO of release 1.1 starts from release 1.0's routed partition.
# Pins, their order and the outline stay, so that the top's layout stays too,
# and the clock tree keeps every cell and sink but the registers that the
# patch adds.
[frozen]
start = "build/lp_port/eco.def"
keep = ["pins", "pin_order", "outline", "clock_tree"]
except = ["u_tx_link.epoch*", "u_rx_link.block_echo_epoch*", "u_rx_link.block_echo_wide*",
	"u_rx_link.reset_seen_epoch*", "u_rx_link.last_echo*", "u_rx_link.block_high*"]
reason = "the 44 registers that the patch adds are new sinks of the tree, each on an existing leaf, and the three one-bit registers that it widens keep their cells and leaves as bit 0 under new names; no other sink, cell or place of the tree changes"

# RELEASE 1.1 RUNS
# The runs that release 1.1 adds, beside the twelve of the bench, which has
# room for no more.
[[extra_bench]]
top = "dione_lp_tb"
files = ["build/eco/src/rtl/lp_vcq_ram.sv", "build/eco/src/rtl/lp_vc_queue.sv", "build/eco/src/rtl/lp_crossbar.sv",
	"build/eco/src/rtl/lp_ring_head.sv", "build/eco/src/rtl/lp_top_regs.sv", "build/eco/src/rtl/dione_lp.sv",
	"build/eco/src/tb/dione_tb_pkg.sv", "build/eco/src/tb/phy_channel.sv", "build/eco/src/tb/link_partner.sv",
	"build/eco/src/tb/router_model.sv", "build/eco/src/tb/ring_master.sv", "build/eco/src/tb/port_monitor.sv",
	"build/eco/src/tb/dione_lp_tb.sv"]
inc = ["build/eco/src/tb"]
timescale = "1ns/1ps"
plusargs = ["+test=reset_third", "+test=reset_epoch", "+test=reset_mixed", "+test=reset_burst", "+test=lane_faults",
	"+test=reset_counts"]

# GOALS
# The ECO adds and reroutes what its patch needs and moves no release cell:
# the figures of lp_port-25, where the three widened registers count as
# removed and added under their new names.
[[goal]]
figure = "cells_added"
max = 469

[[goal]]
figure = "cells_removed"
max = 152

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1476
