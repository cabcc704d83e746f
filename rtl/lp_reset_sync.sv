// Reset synchronizer: asynchronous assert, two-flop release.
module lp_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic       clear_n;
  logic [1:0] release_stage;

  // Test mode keeps the flops out of reset and the output released, so scan
  // shift never sees a reset from a pin that the tester does not drive.
  assign clear_n = rst_n_in | test_mode;

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      release_stage <= 2'b00;
    end else begin
      release_stage <= {release_stage[0], 1'b1};
    end
  end

  assign rst_n_out = release_stage[1] | test_mode;

endmodule
