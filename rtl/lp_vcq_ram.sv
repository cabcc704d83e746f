// VC queue storage: three register-file macros behind a SECDED wrapper.
module lp_vcq_ram
  import lp_pkg::*;
#(
  parameter int DEPTH = VCQ_DEPTH,
  localparam int INDEX_W = $clog2(DEPTH)
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,

  // WRITE PORT
  input  logic               wr_valid,
  input  logic [INDEX_W-1:0] wr_index,
  input  logic [FLIT_W-1:0]  wr_flit,

  // READ PORT
  input  logic               rd_valid,
  input  logic [INDEX_W-1:0] rd_index,
  output logic               out_valid,
  output logic [FLIT_W-1:0]  out_flit,

  // ERROR INJECTION
  input  logic               inj_arm,
  input  logic               inj_double,
  input  logic [7:0]         inj_bit_a,
  input  logic [7:0]         inj_bit_b,
  output logic               inj_done,

  // ERROR EVENTS
  output logic               ecc_corrected,
  output logic               ecc_detected
);

  localparam int HALF_W = SECDED_DATA_W;
  localparam int CHECK_W = SECDED_CHECK_W;
  localparam int MACRO_W = 64;
  localparam int MACROS = 3;
  localparam int STORED_W = MACRO_W * MACROS;

  logic                    write_valid;
  logic [INDEX_W-1:0]      write_index;
  logic [FLIT_W-1:0]       write_flit;
  logic                    write_gclk;
  logic                    inject_arm;
  logic                    inject_double;
  logic [7:0]              inject_bit_a;
  logic [7:0]              inject_bit_b;
  logic [1:0][CHECK_W-1:0] write_check;
  logic [CODED_W-1:0]      write_coded;
  logic [CODED_W-1:0]      inject_mask;
  logic [STORED_W-1:0]     write_word;
  logic [STORED_W-1:0]     read_word;
  logic                    read_pending;
  logic                    raw_valid;
  logic [CODED_W-1:0]      raw_coded;
  logic                    raw_gclk;
  logic [1:0][HALF_W-1:0]  fixed_half;
  logic [1:0]              half_corrected;
  logic [1:0]              half_detected;
  logic [FLIT_W-1:0]       corrected_flit;
  logic [FLIT_W-1:0]       fixed_flit;
  logic                    out_gclk;

  // WRITE REGISTER
  // The injection settings cross the die from the top's registers, so they are
  // registered here. The write is registered with them, so it still takes the
  // settings of its own cycle and inj_done keeps its timing.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      inject_arm <= 1'b0;
    end else begin
      write_valid <= wr_valid;
      inject_arm <= inj_arm;
    end
  end

  always_ff @(posedge clk) begin
    inject_double <= inj_double;
    inject_bit_a <= inj_bit_a;
    inject_bit_b <= inj_bit_b;
  end

  lp_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (wr_valid),
    .test_enable (test_mode),
    .gclk        (write_gclk)
  );

  always_ff @(posedge write_gclk) begin
    write_index <= wr_index;
    write_flit <= wr_flit;
  end

  // ENCODE
  for (genvar h = 0; h < 2; h++) begin : g_encode
    lp_secded_enc u_enc (
      .data  (write_flit[h*HALF_W +: HALF_W]),
      .check (write_check[h])
    );
  end

  assign write_coded = {write_check[1], write_check[0], write_flit};

  // ERROR INJECTION
  always_comb begin
    for (int i = 0; i < CODED_W; i++) begin
      inject_mask[i] = inject_arm && ((inject_bit_a == 8'(i)) || (inject_double && (inject_bit_b == 8'(i))));
    end
  end

  assign inj_done = inj_arm && wr_valid;
  assign write_word = {{(STORED_W - CODED_W){1'b0}}, write_coded ^ inject_mask};

  // MACROS
  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    fakeregfile_128x64 u_macro (
      .rclk      (clk),
      .wclk      (clk),
      .rdata_out (read_word[m*MACRO_W +: MACRO_W]),
      .wen_in    (write_valid),
      .ren_in    (rd_valid),
      .raddr_in  (rd_index),
      .waddr_in  (write_index),
      .wdata_in  (write_word[m*MACRO_W +: MACRO_W]),
      .wmask_in  ({MACRO_W{1'b1}})
    );
  end

  // READ DATA REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      raw_valid <= 1'b0;
    end else begin
      read_pending <= rd_valid;
      raw_valid <= read_pending;
    end
  end

  lp_clock_gate u_raw_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (test_mode),
    .gclk        (raw_gclk)
  );

  always_ff @(posedge raw_gclk) begin
    raw_coded <= read_word[CODED_W-1:0];
  end

  // CORRECT
  for (genvar h = 0; h < 2; h++) begin : g_decode
    lp_secded_dec u_dec (
      .data      (raw_coded[h*HALF_W +: HALF_W]),
      .check     (raw_coded[FLIT_W + h*CHECK_W +: CHECK_W]),
      .data_out  (fixed_half[h]),
      .corrected (half_corrected[h]),
      .detected  (half_detected[h])
    );
  end

  assign corrected_flit = fixed_half;

  always_comb begin
    fixed_flit = corrected_flit;
    fixed_flit[F_POISON] = corrected_flit[F_POISON] || (|half_detected);
  end

  // CORRECTED DATA REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      ecc_corrected <= 1'b0;
      ecc_detected <= 1'b0;
    end else begin
      out_valid <= raw_valid;
      ecc_corrected <= raw_valid && (|half_corrected);
      ecc_detected <= raw_valid && (|half_detected);
    end
  end

  lp_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (raw_valid),
    .test_enable (test_mode),
    .gclk        (out_gclk)
  );

  always_ff @(posedge out_gclk) begin
    out_flit <= fixed_flit;
  end

  // CHECKS
  a_no_collision: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    write_valid && rd_valid |-> write_index != rd_index);

endmodule
