// Lane delays and word errors of one link direction.
`timescale 1ns/1ps

module phy_channel
  import lp_pkg::*;
  import dione_tb_pkg::*;
#(
  parameter int PORT = 0,
  parameter int DIRECTION = TO_UNIT
) (
  input  logic              clk,
  input  logic [WORD_W-1:0] in_data,
  input  logic [3:0]        in_valid,
  output logic [WORD_W-1:0] out_data,
  output logic [3:0]        out_valid
);

  localparam int DEPTH = 128;

  logic [LANE_W-1:0] lane_data [NUM_LANES][DEPTH];
  logic lane_valid [NUM_LANES][DEPTH];
  int write_index;
  int quiet_words;
  longint unsigned random_state;

  initial begin
    random_state = random_start(100 + 10 * PORT + DIRECTION);
    for (int lane = 0; lane < NUM_LANES; lane++)
      for (int i = 0; i < DEPTH; i++) begin
        lane_data[lane][i] = '0;
        lane_valid[lane][i] = 1'b0;
      end
    out_data = '0;
    out_valid = '0;
  end

  always @(posedge clk) begin
    logic [WORD_W-1:0] data;
    logic [3:0] valid;
    logic [WORD_W-1:0] next_data;
    logic [3:0] next_valid;

    data = in_data;
    valid = in_valid;

    // ERRORS ON THE WIRE
    if (valid != '0 && !training_word(data)) begin
      if (channel_cfg[DIRECTION][PORT].drop > 0) begin
        valid = '0;
        channel_cfg[DIRECTION][PORT].drop--;
        words_damaged[DIRECTION][PORT]++;
      end else if (quiet_words > 0) begin
        quiet_words--;
      end else if (channel_cfg[DIRECTION][PORT].corrupt > 0) begin
        int position;
        position = random_below(random_state, WORD_W);
        data[position] = ~data[position];
        channel_cfg[DIRECTION][PORT].corrupt--;
        words_damaged[DIRECTION][PORT]++;
        quiet_words = channel_cfg[DIRECTION][PORT].corrupt_spacing;
      end
    end

    // DELAY LINES
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      int read_index;
      lane_data[lane][write_index] = data[LANE_W*lane +: LANE_W];
      lane_valid[lane][write_index] = valid[lane];
      read_index = (write_index - channel_cfg[DIRECTION][PORT].latency
                    - channel_cfg[DIRECTION][PORT].skew[lane] + 2 * DEPTH) % DEPTH;
      next_data[LANE_W*lane +: LANE_W] = lane_data[lane][read_index];
      next_valid[lane] = lane_valid[lane][read_index];
    end
    write_index = (write_index + 1) % DEPTH;

    out_data <= next_data;
    out_valid <= next_valid;
  end

endmodule
