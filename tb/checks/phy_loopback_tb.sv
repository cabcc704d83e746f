// Loops one partition's lanes through the PHY model and checks that words come back on every lane.
`timescale 1ns/1ps

module phy_loopback_tb #(
  parameter real TX_SETUP_NS = 0.22
);

  localparam real CORE_PERIOD = 0.941;
  localparam real RING_PERIOD = 5.0;
  localparam real RUN_NS = 3000.0;
  localparam int MIN_WORDS = 1000;

  // CLOCKS AND RESETS
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;

  initial forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  initial forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  initial #50.0 core_rst_n = 1'b1;

  // PHY AND PARTITION
  logic         rx_clk;
  logic         rx_rst_n;
  logic [127:0] rx_data;
  logic [3:0]   rx_valid;
  logic         tx_clk;
  logic         tx_rst_n;
  logic [127:0] tx_data;
  logic [3:0]   tx_valid;
  logic [3:0]   tx_fclk;

  lp_phy #(
    .TX_SETUP_NS (TX_SETUP_NS)
  ) u_phy (
    .rx_clk   (rx_clk),
    .rx_rst_n (rx_rst_n),
    .rx_data  (rx_data),
    .rx_valid (rx_valid),
    .tx_clk   (tx_clk),
    .tx_rst_n (tx_rst_n),
    .tx_data  (tx_data),
    .tx_valid (tx_valid),
    .tx_fclk  (tx_fclk)
  );

  lp_port u_port (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .ring_clk         (ring_clk),
    .ring_rst_n       (core_rst_n),
    .rx_clk           (rx_clk),
    .rx_rst_n         (rx_rst_n),
    .rx_data          (rx_data),
    .rx_valid         (rx_valid),
    .tx_clk           (tx_clk),
    .tx_rst_n         (tx_rst_n),
    .tx_data          (tx_data),
    .tx_valid         (tx_valid),
    .tx_fclk          (tx_fclk),
    .rxf_valid        (),
    .rxf_flit         (),
    .rxf_free_valid   (1'b0),
    .rxf_free_vc      (3'd0),
    .txf_valid        (1'b0),
    .txf_flit         (144'd0),
    .txf_ready        (1'b1),
    .txf_credit_valid (),
    .txf_credit_vc    (),
    .ring_in_valid    (1'b0),
    .ring_in_data     (46'd0),
    .ring_out_valid   (),
    .ring_out_data    (),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .scan_in          (8'd0),
    .scan_out         ()
  );

  // CHECK
  // The partition sends training to itself, so every word that comes back
  // valid has passed the PHY's pin checks and its loop.
  int words;

  always @(posedge rx_clk) begin
    if (rx_valid === 4'hf) begin
      words++;
    end
  end

  initial begin
    #(RUN_NS);
    $display("phy loopback: %0d words received on all four lanes in %0.0f ns", words, RUN_NS);
    if (words < MIN_WORDS) begin
      $error("PHY LOOPBACK FAIL");
    end else begin
      $display("PHY LOOPBACK PASS");
    end
    $finish;
  end

endmodule
