kind = "block"
kit = "asap7"
cells = 48000                      # twice the planned 24,000 of one link port

[limits]
ir_drop_pct = 1.0                  # the port's share of the 2.5% budget; the top keeps 1.5

[routing]
top_layer = "M5"

[power]
macro_mw = { fakeram_256x128 = 3.0, fakeram7_256x32 = 1.5 }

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
