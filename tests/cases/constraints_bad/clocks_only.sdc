create_clock -name core_clk -period 941 [get_ports core_clk]
create_clock -name rx_clk -period 1280 [get_ports rx_clk]
create_clock -name tx_clk -period 1280 [get_ports tx_clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
