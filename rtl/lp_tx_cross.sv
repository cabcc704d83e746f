// Transmit word FIFO from core_clk into tx_clk.
module lp_tx_cross
  import lp_pkg::*;
(
  input  logic              wr_clk,
  input  logic              wr_rst_n,
  input  logic              test_mode,
  input  logic              wr_valid,
  input  logic [WORD_W-1:0] wr_data,
  output logic [4:0]        wr_count,

  input  logic              rd_clk,
  input  logic              rd_rst_n,
  input  logic              rd_en,
  output logic              rd_empty,
  output logic [WORD_W-1:0] rd_data
);

  localparam int DEPTH = TX_FIFO_DEPTH;
  localparam int PTR_W = 4;

  logic [DEPTH-1:0][WORD_W-1:0] entry;
  logic [PTR_W:0]               write_bin;
  logic [PTR_W:0]               write_gray;
  logic [PTR_W:0]               read_gray_at_write;
  logic [PTR_W:0]               read_bin_at_write;
  logic [PTR_W:0]               read_bin;
  logic [PTR_W:0]               read_gray;
  logic [PTR_W:0]               write_gray_at_read;
  logic                         write;

  // WRITE SIDE
  // Words are registered once before they enter the storage, so the deep
  // word-forming logic of the link ends at a plain flop and the storage clock
  // gates see registered enables. The count takes own writes at once and reads
  // only after the read pointer has come back through the synchronizer and one
  // more register, so it never shows fewer words than the FIFO holds.
  logic              staged_valid;
  logic [WORD_W-1:0] staged_data;
  logic [PTR_W-1:0]  staged_slot;

  assign write = wr_valid && wr_count != 5'(DEPTH);
  assign wr_count = write_bin - read_bin_at_write;

  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      write_bin <= '0;
      write_gray <= '0;
      staged_valid <= 1'b0;
      read_bin_at_write <= '0;
    end else begin
      staged_valid <= write;
      if (write) begin
        write_bin <= write_bin + (PTR_W+1)'(1);
      end
      write_gray <= write_bin ^ (write_bin >> 1);
      for (int bit_index = 0; bit_index <= PTR_W; bit_index++) begin
        read_bin_at_write[bit_index] <= ^(read_gray_at_write >> bit_index);
      end
    end
  end

  always_ff @(posedge wr_clk) begin
    if (write) begin
      staged_data <= wr_data;
      staged_slot <= write_bin[PTR_W-1:0];
    end
  end

  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_entry
    logic              gated_clk;
    logic [WORD_W-1:0] stored;

    lp_clock_gate u_gate (
      .clk         (wr_clk),
      .enable      (staged_valid && staged_slot == PTR_W'(slot)),
      .test_enable (test_mode),
      .gclk        (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      stored <= staged_data;
    end

    assign entry[slot] = stored;
  end

  lp_sync #(.WIDTH(PTR_W+1)) u_read_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (read_gray),
    .q     (read_gray_at_write)
  );

  // READ SIDE
  lp_sync #(.WIDTH(PTR_W+1)) u_write_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (write_gray),
    .q     (write_gray_at_read)
  );

  assign rd_empty = read_gray == write_gray_at_read;
  assign rd_data = entry[read_bin[PTR_W-1:0]];

  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      read_bin <= '0;
      read_gray <= '0;
    end else if (rd_en && !rd_empty) begin
      read_bin <= read_bin + (PTR_W+1)'(1);
      read_gray <= (read_bin + (PTR_W+1)'(1)) ^ ((read_bin + (PTR_W+1)'(1)) >> 1);
    end
  end

  // CHECKS
  a_no_overflow: assert property (@(posedge wr_clk) disable iff (wr_rst_n !== 1'b1) !(wr_valid && wr_count == 5'(DEPTH)));

endmodule
