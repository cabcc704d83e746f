// Hsiao (80,72) check bits of one 72-bit half word.
module lp_secded_enc
  import lp_pkg::*;
(
  input  logic [SECDED_DATA_W-1:0]  data,
  output logic [SECDED_CHECK_W-1:0] check
);

  always_comb begin
    check = '0;
    for (int i = 0; i < SECDED_DATA_W; i++) begin
      if (data[i]) begin
        check = check ^ SECDED_COLUMN[i];
      end
    end
  end

endmodule
