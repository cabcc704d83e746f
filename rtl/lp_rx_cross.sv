// Receive word FIFO from rx_clk into core_clk.
module lp_rx_cross
  import lp_pkg::*;
(
  input  logic              wr_clk,
  input  logic              wr_rst_n,
  input  logic              test_mode,
  input  logic              wr_valid,
  input  logic              wr_train,
  input  logic [WORD_W-1:0] wr_data,

  input  logic              rd_clk,
  input  logic              rd_rst_n,
  output logic              rd_valid,
  output logic              rd_train,
  output logic [WORD_W-1:0] rd_data
);

  localparam int DEPTH = RX_FIFO_DEPTH;
  localparam int PTR_W = 3;
  localparam int ENTRY_W = WORD_W + 1;

  logic [DEPTH-1:0][ENTRY_W-1:0] entry;
  logic [PTR_W:0]                write_bin;
  logic [PTR_W:0]                write_gray;
  logic [PTR_W:0]                read_gray_at_write;
  logic                          full;
  logic                          write;
  logic [PTR_W:0]                read_bin;
  logic [PTR_W:0]                read_gray;
  logic [PTR_W:0]                write_gray_at_read;
  logic                          empty;

  // WRITE SIDE

  assign full = write_gray == {~read_gray_at_write[PTR_W:PTR_W-1], read_gray_at_write[PTR_W-2:0]};
  assign write = wr_valid && !full;

  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      write_bin <= '0;
      write_gray <= '0;
    end else if (write) begin
      write_bin <= write_bin + (PTR_W+1)'(1);
      write_gray <= (write_bin + (PTR_W+1)'(1)) ^ ((write_bin + (PTR_W+1)'(1)) >> 1);
    end
  end

  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_entry
    logic gated_clk;

    lp_clock_gate u_gate (
      .clk         (wr_clk),
      .enable      (write && write_bin[PTR_W-1:0] == PTR_W'(slot)),
      .test_enable (test_mode),
      .gclk        (gated_clk)
    );

    logic [ENTRY_W-1:0] stored;

    always_ff @(posedge gated_clk) begin
      stored <= {wr_train, wr_data};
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
  assign empty = read_gray == write_gray_at_read;

  lp_sync #(.WIDTH(PTR_W+1)) u_write_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (write_gray),
    .q     (write_gray_at_read)
  );

  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      read_bin <= '0;
      read_gray <= '0;
      rd_valid <= 1'b0;
    end else begin
      rd_valid <= !empty;
      if (!empty) begin
        read_bin <= read_bin + (PTR_W+1)'(1);
        read_gray <= (read_bin + (PTR_W+1)'(1)) ^ ((read_bin + (PTR_W+1)'(1)) >> 1);
      end
    end
  end

  // The entry under the read pointer is stable here: its write was seen
  // through the synchronized write pointer before this read.
  always_ff @(posedge rd_clk) begin
    if (!empty) begin
      {rd_train, rd_data} <= entry[read_bin[PTR_W-1:0]];
    end
  end

  // CHECKS
  // The core drains a word every cycle, so the rx side never finds the FIFO full.
  a_no_overflow: assert property (@(posedge wr_clk) disable iff (wr_rst_n !== 1'b1) !(wr_valid && full));

endmodule
