// Behavioural model of one port's PHY at the unit's pins, looping the transmit lanes back to the receive lanes.
`timescale 1ns/1ps

module lp_phy #(
  parameter real LINK_PERIOD_NS = 1.28,
  parameter real RX_CLOCK_PHASE_NS = 0.37,
  parameter real RX_DATA_DELAY_NS = 0.40,  // inside the 0.30 to 0.55 ns window
  parameter real TX_SETUP_NS = 0.22,
  parameter real TX_HOLD_NS = 0.18,
  parameter int RESET_CYCLES = 16
) (
  output logic         rx_clk,
  output logic         rx_rst_n,
  output logic [127:0] rx_data,
  output logic [3:0]   rx_valid,
  output logic         tx_clk,
  output logic         tx_rst_n,
  input  logic [127:0] tx_data,
  input  logic [3:0]   tx_valid,
  input  logic [3:0]   tx_fclk
);

  // CLOCKS AND RESETS
  initial begin
    tx_clk = 1'b0;
    forever #(LINK_PERIOD_NS / 2.0) tx_clk = ~tx_clk;
  end

  initial begin
    rx_clk = 1'b0;
    #(RX_CLOCK_PHASE_NS);
    forever #(LINK_PERIOD_NS / 2.0) rx_clk = ~rx_clk;
  end

  initial begin
    rx_rst_n = 1'b0;
    tx_rst_n = 1'b0;
    #(RESET_CYCLES * LINK_PERIOD_NS);
    tx_rst_n = 1'b1;
    rx_rst_n = 1'b1;
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic [32:0] lane_bits;
    logic [32:0] sampled;
    realtime     last_change;
    realtime     last_edge;

    assign lane_bits = {tx_valid[lane], tx_data[32 * lane +: 32]};

    // TRANSMIT SAMPLING AND PIN TIMING
    // The PHY samples on the rising edge of the lane's forwarded clock.
    initial begin
      last_change = -1.0e9;
      last_edge = -1.0e9;
    end

    always @(lane_bits) begin
      if (tx_rst_n && ($realtime - last_edge < TX_HOLD_NS)) begin
        $error("lp_phy: lane %0d changed %0.3f ns after its forwarded clock, hold is %0.3f ns",
               lane, $realtime - last_edge, TX_HOLD_NS);
      end
      last_change = $realtime;
    end

    always @(posedge tx_fclk[lane]) begin
      if (tx_rst_n && ($realtime - last_change < TX_SETUP_NS)) begin
        $error("lp_phy: lane %0d changed %0.3f ns before its forwarded clock, setup is %0.3f ns",
               lane, $realtime - last_change, TX_SETUP_NS);
      end
      last_edge = $realtime;
      sampled <= lane_bits;
    end

    // RECEIVE LAUNCH
    always @(posedge rx_clk) begin
      {rx_valid[lane], rx_data[32 * lane +: 32]} <= #(RX_DATA_DELAY_NS) (rx_rst_n ? sampled : 33'd0);
    end
  end

endmodule
