// Hsiao (80,72) correction of one 72-bit half word.
module lp_secded_dec
  import lp_pkg::*;
(
  input  logic [SECDED_DATA_W-1:0]  data,
  input  logic [SECDED_CHECK_W-1:0] check,
  output logic [SECDED_DATA_W-1:0]  data_out,
  output logic                      corrected,
  output logic                      detected
);

  logic [SECDED_CHECK_W-1:0] recomputed;
  logic [SECDED_CHECK_W-1:0] syndrome;
  logic [SECDED_DATA_W-1:0]  flip;
  logic                      odd_weight;
  logic                      check_bit_error;

  lp_secded_enc u_recompute (
    .data  (data),
    .check (recomputed)
  );

  assign syndrome = recomputed ^ check;
  assign odd_weight = ^syndrome;

  // SYNDROME DECODE
  always_comb begin
    for (int i = 0; i < SECDED_DATA_W; i++) begin
      flip[i] = (syndrome == SECDED_COLUMN[i]);
    end
  end

  assign check_bit_error = (syndrome != '0) && ((syndrome & (syndrome - 1'b1)) == '0);

  // An odd syndrome that matches no column is three or more flipped bits, so it is
  // reported as detected and the data passes uncorrected.
  assign data_out = data ^ flip;
  assign corrected = odd_weight && ((flip != '0) || check_bit_error);
  assign detected = (syndrome != '0) && !corrected;

endmodule
