# The constraint audit of the top takes its 2,400 ports one at a time, about
# two and a half hours in each mode, past the hour that the default allows.
patience = 10

# MACROS
# The kit's fakeregfile model has other ports than its LEF and the fakeram
# model ORs a write into the old word, so the project's own models stand in.
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.sv"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/dione_lp.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dione_lp.shift.sdc"]

# CROSSINGS
[[crossing]]
scheme = "qualified"
from = ["u_ring_head.request_write*", "u_ring_head.request_addr*", "u_ring_head.request_wdata*", "u_ring_head.reply_data*"]
reason = "ring access fields and read data, held stable from before the request rises until the acknowledge falls, and taken only under the synchronized request or acknowledge"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_head.request*", "u_ring_head.ack*"]
reason = "four-phase request and acknowledge between ring_clk and core_clk"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "reset pins, each through lp_reset_sync into core_clk and ring_clk; the PHY resets go straight to the partitions' own synchronizers"

[[crossing]]
scheme = "other"
from = ["p*_rx_rst_n", "p*_tx_rst_n"]
to = ["u_port*.rx_rst_n", "u_port*.tx_rst_n"]
modes = ["func"]
reason = "PHY reset pins, wired straight to the partitions' pins; inside each partition the pin enters an lp_reset_sync of its own lane clock, which the partition's own crossing check judges as a reset crossing"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps the top's flops for scan flops and stitches chains 32 to 35, and joins each partition's chains to their pins"
