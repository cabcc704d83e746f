// Register ring stop with its request and acknowledge handshake into core_clk.
module lp_ring_node
  import lp_pkg::*;
(
  input  logic              ring_clk,
  input  logic              ring_rst_n,
  input  logic              ring_in_valid,
  input  logic [RING_W-1:0] ring_in_data,
  output logic              ring_out_valid,
  output logic [RING_W-1:0] ring_out_data,

  input  logic              core_clk,
  input  logic              core_rst_n,
  input  logic              test_mode,
  output logic              access,
  output logic              access_write,
  output logic [7:0]        access_addr,
  output logic [31:0]       access_wdata,
  input  logic [31:0]       read_data
);

  // RING DECODE
  logic [1:0] in_op;
  logic [3:0] in_hop;
  logic       in_request;
  logic       in_mine;

  assign in_op = ring_in_data[45:44];
  assign in_hop = ring_in_data[43:40];
  assign in_request = ring_in_valid && !in_op[1];
  assign in_mine = in_request && in_hop == 4'd0;

  // HELD REQUEST
  // A request stays held from the cycle it leaves the ring until its response
  // goes back on. A ring reset drops it, while the handshake below runs on.
  logic        held;
  logic        held_write;
  logic [7:0]  held_addr;
  logic [31:0] held_data;
  logic        issued;
  logic        answered;
  logic [31:0] answer_data;
  logic        handshake_rst_n;
  logic        request;
  logic        ack_seen;
  logic        request_seen;
  logic        ack;
  logic        insert;

  assign insert = answered && !ring_in_valid;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      held <= 1'b0;
      answered <= 1'b0;
    end else if (insert) begin
      held <= 1'b0;
      answered <= 1'b0;
    end else begin
      if (in_mine && !held) begin
        held <= 1'b1;
      end
      if (request && ack_seen && issued) begin
        answered <= 1'b1;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (in_mine && !held) begin
      held_write <= in_op[0];
      held_addr <= ring_in_data[39:32];
      held_data <= ring_in_data[31:0];
    end
  end

  // RING OUTPUT
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= (ring_in_valid && !in_mine) || insert;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (in_request && !in_mine) begin
      ring_out_data <= {in_op, in_hop - 4'd1, ring_in_data[39:0]};
    end else if (ring_in_valid) begin
      ring_out_data <= ring_in_data;
    end else if (insert) begin
      ring_out_data <= {held_write ? RING_WRITE_RESP : RING_READ_RESP, 4'd0, held_addr, answer_data};
    end
  end

  // HANDSHAKE, RING SIDE
  // The request line is reset by the core reset only. After a ring reset it
  // finishes its cycle, and a new request waits for the acknowledge to fall,
  // so the core never takes the fields of one request for another.
  logic        request_write;
  logic [7:0]  request_addr;
  logic [31:0] request_data;
  logic        launch;

  lp_reset_sync u_handshake_reset (
    .clk       (ring_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (handshake_rst_n)
  );

  lp_sync u_ack_sync (
    .clk   (ring_clk),
    .rst_n (handshake_rst_n),
    .d     (ack),
    .q     (ack_seen)
  );

  assign launch = held && !issued && !answered && !request && !ack_seen;

  always_ff @(posedge ring_clk) begin
    if (!handshake_rst_n) begin
      request <= 1'b0;
    end else if (launch) begin
      request <= 1'b1;
    end else if (ack_seen) begin
      request <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n || !handshake_rst_n || insert) begin
      issued <= 1'b0;
    end else if (launch) begin
      issued <= 1'b1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (launch) begin
      request_write <= held_write;
      request_addr <= held_addr;
      request_data <= held_data;
    end
  end

  // The core holds its read data while the acknowledge is high.
  always_ff @(posedge ring_clk) begin
    if (request && ack_seen && issued) begin
      answer_data <= read_data;
    end
  end

  // HANDSHAKE, CORE SIDE
  lp_sync u_request_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (request),
    .q     (request_seen)
  );

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      access <= 1'b0;
      ack <= 1'b0;
    end else begin
      access <= request_seen && !ack && !access;
      if (access) begin
        ack <= 1'b1;
      end else if (!request_seen) begin
        ack <= 1'b0;
      end
    end
  end

  // The request fields are stable from before the request rose until the
  // acknowledge has fallen.
  always_ff @(posedge core_clk) begin
    if (request_seen && !ack && !access) begin
      access_write <= request_write;
      access_addr <= request_addr;
      access_wdata <= request_data;
    end
  end

endmodule
