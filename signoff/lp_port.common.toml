# MACROS
# The kit's fakeram model ORs a write into the old word, so the project's own
# models stand in.
[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.sv"]

# The partition is tested where it stands in the top's bench, which needs the
# top's queue macro too.
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/lp_port.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lp_port.shift.sdc"]

# PORT BUDGETS
# Derived from the top's in the design specification, section "Partition port
# budgets": 500 ps of each core cycle across the boundary belong to the top.
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["core_rst_n", "rxf_*", "txf_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [-0.02, 0.5]

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

[[timing.port]]
name = ["rx_data*", "rx_valid*"]
modes = ["func"]
input_ns = [0.29, 0.56]
against = "pin"

[[timing.port]]
name = ["tx_data*", "tx_valid*"]
modes = ["func"]
output_ns = [-0.19, 0.23]
against = "pin"

# Test and scan pins pass straight to the top's die pins, whose wires keep
# 15% of the period in func and 10% in shift.
[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]

# The PHY drives the lane pins 290 ps or more after its lane clock in shift
# too, where the capture flops take their scan inputs.
[[timing.port]]
name = ["rx_data*", "rx_valid*"]
modes = ["shift"]
input_ns = [0.29, 2.25]
against = "pin"

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["shift"]
input_pct = [0.0, 55.0]
output_pct = [0.0, 55.0]

# CROSSINGS
[[crossing]]
scheme = "qualified"
from = ["u_rx_cross.g_entry*", "u_tx_cross.g_entry*"]
reason = "FIFO words, read only from entries that the synchronized write pointer shows written, and written only where the synchronized read pointer shows them free"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.request_write*", "u_ring_node.request_addr*", "u_ring_node.request_data*", "u_port_regs.read_data*"]
reason = "ring access fields and read data, held stable from before the request rises until the acknowledge falls, and taken only under the synchronized request or acknowledge"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_cross.write_gray*", "u_rx_cross.read_gray*", "u_tx_cross.write_gray*", "u_tx_cross.read_gray*"]
reason = "Gray-coded FIFO pointers, one bit changing per step"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_lane.aligned*", "realign_toggle*"]
reason = "lane aligned level into core_clk, and the realign request as a toggle into rx_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request*", "u_ring_node.ack*"]
reason = "four-phase request and acknowledge between ring_clk and core_clk"

[[crossing]]
scheme = "reset"
from = ["rx_rst_n", "tx_rst_n", "u_rx_reset.release_stage*", "u_tx_reset.release_stage*"]
modes = ["func"]
reason = "PHY reset pins into their lane domains, and each lane domain's reset into core_clk, each through lp_reset_sync"

[[crossing]]
scheme = "reset"
from = ["core_reset_n"]
to = ["u_rx_reset.release_stage*", "u_tx_reset.release_stage*", "u_ring_node.u_handshake_reset.release_stage*"]
modes = ["func"]
reason = "the core reset, registered at the boundary in core_clk, also resets the rx, tx and ring handshake domains through their own lp_reset_sync"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps the flops for scan flops and stitches the chains after the first placement"
