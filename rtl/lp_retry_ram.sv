// Retry buffer: 256 flits on two single-port macros, SECDED on each 72-bit half.
module lp_retry_ram
  import lp_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  input  logic              write_valid,
  input  logic              read_valid,
  input  logic [7:0]        address,
  input  logic [FLIT_W-1:0] write_flit,

  output logic [FLIT_W-1:0] read_flit,
  output logic              read_corrected,
  output logic              read_detected,

  input  logic              inj_arm,
  input  logic              inj_double,
  input  logic [7:0]        inj_bit_a,
  input  logic [7:0]        inj_bit_b,
  output logic              inj_done
);

  localparam int HALF_W = SECDED_DATA_W;

  logic [SECDED_CHECK_W-1:0] write_check0;
  logic [SECDED_CHECK_W-1:0] write_check1;
  logic [CODED_W-1:0]        write_coded;
  logic [CODED_W-1:0]        inject_mask;
  logic                      inject_now;
  logic                      inject_used;     // arm stays high until the register clears it
  logic [CODED_W-1:0]        stored_word;

  logic [127:0]              payload_out;
  logic [31:0]               upper_out;
  logic [CODED_W-1:0]        read_coded;
  logic                      read_pending;
  logic [HALF_W-1:0]         half0;
  logic [HALF_W-1:0]         half1;
  logic                      corrected0;
  logic                      corrected1;
  logic                      detected0;
  logic                      detected1;
  logic [FLIT_W-1:0]         decoded_flit;

  // ENCODE
  lp_secded_enc u_enc0 (
    .data  (write_flit[HALF_W-1:0]),
    .check (write_check0)
  );

  lp_secded_enc u_enc1 (
    .data  (write_flit[FLIT_W-1:HALF_W]),
    .check (write_check1)
  );

  assign write_coded = {write_check1, write_check0, write_flit};

  // ERROR INJECTION
  always_comb begin
    inject_mask = '0;
    for (int i = 0; i < CODED_W; i++) begin
      if (inj_bit_a == i[7:0]) begin
        inject_mask[i] = 1'b1;
      end
      if (inj_double && (inj_bit_b == i[7:0])) begin
        inject_mask[i] = 1'b1;
      end
    end
  end

  assign inject_now = write_valid && inj_arm && !inject_used;
  assign stored_word = inject_now ? (write_coded ^ inject_mask) : write_coded;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_used <= 1'b0;
      inj_done <= 1'b0;
    end else begin
      inj_done <= inject_now;
      if (inject_now) begin
        inject_used <= 1'b1;
      end else if (!inj_arm) begin
        inject_used <= 1'b0;
      end
    end
  end

  // MACROS
  fakeram_256x128 u_payload (
    .rd_out  (payload_out),
    .addr_in (address),
    .we_in   (write_valid),
    .wd_in   (stored_word[127:0]),
    .clk     (clk),
    .ce_in   (write_valid || read_valid)
  );

  fakeram7_256x32 u_upper (
    .rd_out  (upper_out),
    .addr_in (address),
    .we_in   (write_valid),
    .wd_in   (stored_word[CODED_W-1:128]),
    .clk     (clk),
    .ce_in   (write_valid || read_valid)
  );

  // DECODE
  assign read_coded = {upper_out, payload_out};

  lp_secded_dec u_dec0 (
    .data      (read_coded[HALF_W-1:0]),
    .check     (read_coded[FLIT_W+SECDED_CHECK_W-1:FLIT_W]),
    .data_out  (half0),
    .corrected (corrected0),
    .detected  (detected0)
  );

  lp_secded_dec u_dec1 (
    .data      (read_coded[FLIT_W-1:HALF_W]),
    .check     (read_coded[CODED_W-1:FLIT_W+SECDED_CHECK_W]),
    .data_out  (half1),
    .corrected (corrected1),
    .detected  (detected1)
  );

  always_comb begin
    decoded_flit = {half1, half0};
    if (detected0 || detected1) begin
      decoded_flit[F_POISON] = 1'b1;
    end
  end

  // READ REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_corrected <= 1'b0;
      read_detected <= 1'b0;
    end else begin
      read_pending <= read_valid;
      read_corrected <= read_pending && (corrected0 || corrected1);
      read_detected <= read_pending && (detected0 || detected1);
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      read_flit <= decoded_flit;
    end
  end

  // The macro has one address port, so a read and a write never share a cycle.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(write_valid && read_valid));

endmodule
