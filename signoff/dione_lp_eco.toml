include = ["signoff/dione_lp.limits.toml", "signoff/dione_lp.common.toml"]
design = "build/eco/designs/dione_lp.json"

[files]
synth = "build/dione_lp/synth/dione_lp.v"
def = "build/dione_lp/eco.def"
gds = "build/eco/dione_lp/out/dione_lp.gds"

# FROZEN
# Release 1.1 changes only the inside of the partition, whose pins, outline
# and port timing stay, so the top is release 1.0's layout itself. The check
# takes release 1.0's netlist as its start, since it refuses a start that is
# the final layout, and the placement and wiring are those of that layout.
[frozen]
start = "build/dione_lp/eco.v"
keep = ["ports", "netlist", "clock_tree"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# PARTITION
# The ECO'd partition, with the run of its own configuration.
[[macro]]
name = "lp_port"
lef = "build/eco/lp_port/out/lp_port.lef"
gds = "build/eco/lp_port/out/lp_port.gds"
lib = { slow = "build/eco/lp_port/out/lp_port_ss.lib", typical = "build/eco/lp_port/out/lp_port_tt.lib", fast = "build/eco/lp_port/out/lp_port_ff.lib" }
report = "build/signoff/lp_port_eco/report.json"

# RELEASE 1.1 RUNS
# The runs that release 1.1 adds, beside the twelve of the bench, which has
# room for no more.
[[extra_bench]]
top = "dione_lp_tb"
files = ["build/eco/src/tb/dione_tb_pkg.sv", "build/eco/src/tb/phy_channel.sv", "build/eco/src/tb/link_partner.sv",
	"build/eco/src/tb/router_model.sv", "build/eco/src/tb/ring_master.sv", "build/eco/src/tb/port_monitor.sv",
	"build/eco/src/tb/dione_lp_tb.sv"]
inc = ["build/eco/src/tb"]
timescale = "1ns/1ps"
plusargs = ["+test=reset_third", "+test=reset_epoch", "+test=reset_mixed", "+test=reset_burst", "+test=lane_faults",
	"+test=reset_counts"]
