# The transmit lane pins drive only the top's port buffer beside them, a BUFx4
# input of 0.51 fF with 0.1 to 0.25 fF of wire (dione_lp-28), and the lane's
# skew depends on that load: into 10 fF the launch flops' INVx1 drivers rise
# about 20 ps slower than they fall, which the top never sees. The lane delays
# are chosen, and the partition's share of the lane targets is judged, at this
# load. The mode constraints keep 10 fF on every port, as the limits ask.
set_load 1 [get_ports {tx_data* tx_valid* tx_fclk*}]
