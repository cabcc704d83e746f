// Register ring master with one request outstanding.
`timescale 1ns/1ps

module ring_master
  import lp_pkg::*;
  import dione_tb_pkg::*;
(
  input  logic              clk,
  output logic              in_valid,
  output logic [RING_W-1:0] in_data,
  input  logic              out_valid,
  input  logic [RING_W-1:0] out_data
);

  localparam int RESPONSE_LIMIT = 200;
  localparam real DRIVE_DELAY = 1.0;

  bit waiting;
  bit answered;
  logic [RING_W-1:0] answer;
  int accesses;

  initial begin
    in_valid = 1'b0;
    in_data = '0;
  end

  always @(posedge clk) begin
    if (outputs_checked && $isunknown(out_valid)) fail("ring: ring_out_valid unknown");
    // The unit's ring outputs hold any value until the power-on reset has
    // passed its pipeline, so packets count from then on.
    if (out_valid === 1'b1 && outputs_checked) begin
      if (waiting && !answered) begin
        answer = out_data;
        answered = 1;
      end else begin
        fail($sformatf("ring: packet %h came out with no request outstanding", out_data));
      end
    end
  end

  // Requests change 1 ns after the ring edge. A task resumed on the edge itself races the
  // unit's flops in Verilator. With now set the request goes out in the current cycle.
  task automatic issue(logic [1:0] op, int hop, int address, logic [31:0] data, bit now = 0);
    waiting = 1;
    answered = 0;
    if (!now) begin
      @(posedge clk);
      #(DRIVE_DELAY);
    end
    in_valid = 1'b1;
    in_data = {op, hop[3:0], address[7:0], data};
    @(posedge clk);
    #(DRIVE_DELAY);
    in_valid = 1'b0;
    in_data = '0;
  endtask

  // Two requests in consecutive cycles from now, of which the unit must take only the second.
  task automatic issue_pair(logic [RING_W-1:0] ignored, logic [1:0] op, int hop, int address);
    waiting = 1;
    answered = 0;
    in_valid = 1'b1;
    in_data = ignored;
    @(posedge clk);
    #(DRIVE_DELAY);
    in_data = {op, hop[3:0], address[7:0], 32'd0};
    @(posedge clk);
    #(DRIVE_DELAY);
    in_valid = 1'b0;
    in_data = '0;
  endtask

  task automatic await(output bit seen, input int limit = RESPONSE_LIMIT);
    for (int i = 0; i < limit && !answered; i++) begin
      @(posedge clk);
      #(0.1);
    end
    seen = answered;
    waiting = 0;
  endtask

  task automatic finish(logic [1:0] op, int hop, int address, output logic [31:0] result);
    bit seen;
    logic [1:0] reply;
    await(seen);
    result = '0;
    if (!seen) begin
      fail($sformatf("ring: no response to op %0d hop %0d address %0h", op, hop, address));
      return;
    end
    reply = op == RING_READ ? RING_READ_RESP : RING_WRITE_RESP;
    if (answer[45:44] != reply || answer[43:40] != '0 || answer[39:32] != address[7:0])
      fail($sformatf("ring: response %h to op %0d hop %0d address %0h", answer, op, hop, address));
    result = answer[31:0];
    accesses++;
  endtask

  task automatic read(int hop, int address, output logic [31:0] value, input bit now = 0);
    issue(RING_READ, hop, address, '0, now);
    finish(RING_READ, hop, address, value);
  endtask

  task automatic write(int hop, int address, logic [31:0] value, input bit now = 0);
    logic [31:0] ignored;
    issue(RING_WRITE, hop, address, value, now);
    finish(RING_WRITE, hop, address, ignored);
  endtask

  // A request for a stop beyond the last one comes back out unchanged in kind.
  task automatic pass_through(int hop);
    bit seen;
    issue(RING_READ, hop, 0, 32'h1234_5678);
    await(seen);
    if (!seen) fail($sformatf("ring: request with hop %0d never came out", hop));
    else if (answer[45:44] != RING_READ || answer[31:0] != 32'h1234_5678)
      fail($sformatf("ring: request with hop %0d came out as %h", hop, answer));
  endtask

endmodule
