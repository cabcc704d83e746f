// Forwarded lane clock, the inverse of the launch clock.
module lp_clock_fwd (
  input  logic clk,
  output logic fclk
);

  logic delayed;

  // The delay cell stands in for the launch flop's clock-to-output, so the
  // forwarded edge leaves with the data. Placement resizes it per lane.
  BUFx2_ASAP7_75t_R u_delay (
    .Y (delayed),
    .A (clk)
  );

  INVx2_ASAP7_75t_R u_invert (
    .Y (fclk),
    .A (delayed)
  );

endmodule
