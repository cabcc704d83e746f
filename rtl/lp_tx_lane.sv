// Transmit lanes: launch flops at the pins and the forwarded clocks.
module lp_tx_lane
  import lp_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 rd_empty,
  input  logic [WORD_W-1:0]    rd_data,
  output logic                 rd_en,
  output logic [WORD_W-1:0]    tx_data,
  output logic [NUM_LANES-1:0] tx_valid,
  output logic [NUM_LANES-1:0] tx_fclk
);

  // READ STAGE
  logic              stage_valid;
  logic [WORD_W-1:0] stage_data;

  assign rd_en = rst_n && !rd_empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= rd_en;
    end
  end

  always_ff @(posedge clk) begin
    if (rd_en) begin
      stage_data <= rd_data;
    end
  end

  // LAUNCH FLOPS PER LANE
  // Each lane keeps its 33 launch flops and its forwarded clock in one group,
  // so that one clock leaf buffer can drive them together.
  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_lane
    logic [LANE_W-1:0] launch_data;
    logic              launch_valid;

    always_ff @(posedge clk) begin
      launch_data <= stage_data[LANE_W*lane +: LANE_W];
      launch_valid <= stage_valid;
    end

    assign tx_data[LANE_W*lane +: LANE_W] = launch_data;
    assign tx_valid[lane] = launch_valid;

    lp_clock_fwd u_clock_fwd (
      .clk  (clk),
      .fclk (tx_fclk[lane])
    );
  end

endmodule
