kind = "block"
kit = "asap7"
cells = 32000                      # twice the planned 16,000 of the top's own logic

[limits]
ir_drop_pct = 1.5                  # the top's share of the 2.5% budget; each port keeps 1.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeregfile_128x64 = 1.5 }

[[goal]]
figure = "bench_flit_rate_pct"     # flits per port per 100 core cycles, least port and direction; 58.8 at full link rate
min = 58.0

[[goal]]
figure = "die_area_um2"            # outline at RTL freeze: 532 x 179.66 um, 53% blended utilization
max = 95600

# Functional mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["*rx_clk", "*tx_clk", "*tx_fclk*"]
modes = ["func"]
period_ns = 1.28
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.150]

# Scan shift: every clock is driven at 200 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.150]

# Every port, both modes
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# PHY receive: data and valid change 300 to 550 ps after the lane clock at the pins.
# The PHY launches them so in every mode; the capture registers sit inside the partitions.
[[timing.port]]
name = ["p*_rx_data*", "p*_rx_valid*"]
modes = ["func", "shift"]
input_ns = [0.30, 0.55]
against = "pin"

# PHY transmit: setup 220 ps and hold 180 ps at the forwarded clock's rising edge
[[timing.port]]
name = ["p*_tx_data*", "p*_tx_valid*"]
modes = ["func"]
output_ns = [-0.18, 0.22]
against = "pin"

# Router links
[[timing.port]]
name = ["rtr*"]
modes = ["func"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.42]

# Register ring
[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

# Test ports in functional mode
[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

# Scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]
