// Forwarded lane clock, the inverse of the launch clock.
module lp_clock_fwd (
  input  logic clk,
  output logic fclk
);

  logic delayed;

  // The buffer gives the clock path a delay like the launch flop's
  // clock-to-output, so the forwarded edge leaves with the data. The layout
  // sizes it per lane.
  BUFx2_ASAP7_75t_R u_delay (
    .Y (delayed),
    .A (clk)
  );

  INVx2_ASAP7_75t_R u_invert (
    .Y (fclk),
    .A (delayed)
  );

endmodule
