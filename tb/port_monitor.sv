// Rules at the transmit pins of one link port.
`timescale 1ns/1ps

module port_monitor
  import lp_pkg::*;
  import dione_tb_pkg::*;
#(
  parameter int PORT = 0
) (
  input logic              core_clk,
  input logic              tx_clk,
  input logic              tx_rst_n,
  input logic              core_rst_n,
  input logic [WORD_W-1:0] tx_data,
  input logic [3:0]        tx_valid,
  input logic [3:0]        tx_fclk
);

  localparam int RESET_SETTLE = 8;   // tx cycles for a core reset to reach the lanes

  realtime last_rise;
  int reset_cycles;

  always @(posedge tx_clk) begin
    last_rise = $realtime;
    if (outputs_checked) begin
      if ($isunknown(tx_valid)) fail($sformatf("port %0d: tx_valid unknown", PORT));
      else if (tx_valid != '0 && tx_valid != '1)
        fail($sformatf("port %0d: lane valid bits differ (%b)", PORT, tx_valid));
    end
    reset_cycles = tx_rst_n === 1'b1 && core_rst_n === 1'b1 ? 0 : reset_cycles + 1;
    if (reset_cycles > RESET_SETTLE && tx_valid !== '0)
      fail($sformatf("port %0d: tx words sent while the tx side is in reset", PORT));
  end

  // TX RESET EDGES
  // Valid is sampled on the falling tx_clk edge, half a cycle clear of the edge that moves it.
  always @(negedge tx_rst_n) begin
    repeat (2) @(posedge tx_clk);
    @(negedge tx_clk);
    if (tx_rst_n === 1'b0 && tx_valid !== '0)
      fail($sformatf("port %0d: tx_valid still high after the second tx edge of its reset", PORT));
  end

  // First training word after a reset: 5 core edges (core reset only), 2 tx, 8 core, 4 tx.
  // A reset that falls again before then starts the count anew.
  int reset_falls;

  always @(negedge tx_rst_n or negedge core_rst_n) reset_falls++;

  task automatic expect_training_start(bit after_core);
    int falls;
    falls = reset_falls;
    if (after_core) repeat (5) @(posedge core_clk);
    repeat (2) @(posedge tx_clk);
    repeat (8) @(posedge core_clk);
    repeat (3) @(posedge tx_clk);
    @(negedge tx_clk);
    if (reset_falls != falls) return;
    if (tx_valid !== '0) fail($sformatf("port %0d: tx_valid high before its first training word was due", PORT));
    @(posedge tx_clk);
    @(negedge tx_clk);
    if (reset_falls != falls) return;
    if (tx_valid !== '1 || !training_word(tx_data))
      fail($sformatf("port %0d: no training word at the tx edge where it was due", PORT));
  endtask

  always @(posedge tx_rst_n) if (core_rst_n === 1'b1) expect_training_start(0);
  always @(posedge core_rst_n) if (tx_rst_n === 1'b1) expect_training_start(1);

  // DATA MOVES ONLY ON TX_CLK
  always @(tx_data or tx_valid) begin
    if (outputs_checked && $realtime != last_rise)
      fail($sformatf("port %0d: tx data changed %0.3f ns after the tx_clk edge", PORT, $realtime - last_rise));
  end

  // FORWARDED CLOCK IS TX_CLK INVERTED
  int clock_edges;
  int forwarded_edges [NUM_LANES];

  // A forwarded clock stuck at either level has no edges to check, so its edge count is also
  // compared at every tx_clk edge.
  always @(posedge tx_clk) begin
    clock_edges++;
    if (outputs_checked)
      for (int lane = 0; lane < NUM_LANES; lane++)
        if (clock_edges - forwarded_edges[lane] > 2 || forwarded_edges[lane] - clock_edges > 2)
          fail($sformatf("port %0d: tx_fclk[%0d] gave %0d edges against %0d of tx_clk", PORT, lane,
                         forwarded_edges[lane], clock_edges));
  end

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_lane
    always @(posedge tx_fclk[lane]) begin
      forwarded_edges[lane]++;
      if (outputs_checked && tx_clk !== 1'b0)
        fail($sformatf("port %0d: tx_fclk[%0d] rose while tx_clk was %b", PORT, lane, tx_clk));
    end

    always @(negedge tx_fclk[lane]) begin
      if (outputs_checked && tx_clk !== 1'b1)
        fail($sformatf("port %0d: tx_fclk[%0d] fell while tx_clk was %b", PORT, lane, tx_clk));
      if (outputs_checked && (forwarded_edges[lane] - clock_edges > 1 || clock_edges - forwarded_edges[lane] > 1))
        fail($sformatf("port %0d: tx_fclk[%0d] gave %0d edges against %0d of tx_clk", PORT, lane,
                       forwarded_edges[lane], clock_edges));
    end
  end

endmodule
