// Head of the register ring: the hop 0 stop and the return path to ring_out.
module lp_ring_head
  import lp_pkg::*;
(
  // RING CLOCK
  input  logic              ring_clk,
  input  logic              ring_rst_n,
  input  logic              handshake_rst_n,  // core reset, synchronized into ring_clk
  input  logic              ring_in_valid,
  input  logic [RING_W-1:0] ring_in_data,
  output logic              stop_out_valid,   // towards port 0
  output logic [RING_W-1:0] stop_out_data,
  input  logic              loop_in_valid,    // back from port 3
  input  logic [RING_W-1:0] loop_in_data,
  output logic              ring_out_valid,
  output logic [RING_W-1:0] ring_out_data,

  // CORE CLOCK
  input  logic              core_clk,
  input  logic              core_rst_n,
  output logic              access_valid,
  output logic              access_write,
  output logic [7:0]        access_addr,
  output logic [31:0]       access_wdata,
  input  logic [31:0]       access_rdata
);

  typedef enum logic [1:0] {
    STOP_IDLE,
    STOP_ISSUE,
    STOP_WAIT,
    STOP_REPLY
  } stop_state_t;

  // RING SIDE
  logic [1:0]   in_op;
  logic [3:0]   in_hop;
  logic         in_request;
  logic         in_for_stop;
  logic         take;
  logic         slot_free;
  stop_state_t  state;
  logic         hold_write;
  logic [7:0]   hold_addr;
  logic [31:0]  hold_data;
  logic [1:0]   reply_op;

  // HANDSHAKE
  logic         request;
  logic         ack_seen;
  logic         issue;
  logic         request_write;
  logic [7:0]   request_addr;
  logic [31:0]  request_wdata;
  logic         request_seen;
  logic         capture;
  logic         ack;
  logic [31:0]  reply_data;

  // INCOMING PACKET
  assign in_op = ring_in_data[45:44];
  assign in_hop = ring_in_data[43:40];
  assign in_request = ring_in_valid && !in_op[1];
  assign in_for_stop = in_request && (in_hop == 4'd0);
  assign take = in_for_stop && (state == STOP_IDLE);
  assign slot_free = !ring_in_valid || in_for_stop;
  assign reply_op = hold_write ? RING_WRITE_RESP : RING_READ_RESP;

  // STOP OUTPUT
  // A request for this stop while an earlier one is still open is dropped, because the
  // ring master keeps only one request outstanding.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      stop_out_valid <= 1'b0;
      stop_out_data <= '0;
    end else if (in_request && !in_for_stop) begin
      stop_out_valid <= 1'b1;
      stop_out_data <= {in_op, in_hop - 4'd1, ring_in_data[39:0]};
    end else if (ring_in_valid && !in_request) begin
      stop_out_valid <= 1'b1;
      stop_out_data <= ring_in_data;
    end else if (slot_free && (state == STOP_REPLY)) begin
      stop_out_valid <= 1'b1;
      stop_out_data <= {reply_op, 4'd0, hold_addr, hold_data};
    end else begin
      stop_out_valid <= 1'b0;
    end
  end

  // STOP STATE
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      state <= STOP_IDLE;
    end else begin
      case (state)
        STOP_IDLE: begin
          if (take) begin
            state <= STOP_ISSUE;
          end
        end
        STOP_ISSUE: begin
          if (issue) begin
            state <= STOP_WAIT;
          end
        end
        STOP_WAIT: begin
          if (request && ack_seen) begin
            state <= STOP_REPLY;
          end else if (!request) begin
            state <= STOP_ISSUE;
          end
        end
        default: begin
          if (slot_free) begin
            state <= STOP_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge ring_clk) begin
    if (take) begin
      hold_write <= in_op == RING_WRITE;
      hold_addr <= ring_in_data[39:32];
      hold_data <= ring_in_data[31:0];
    end else if ((state == STOP_WAIT) && request && ack_seen) begin
      hold_data <= hold_write ? 32'h0 : reply_data;
    end
  end

  // REQUEST SIDE OF THE HANDSHAKE
  // These flops follow the core reset, not the ring reset, so an access that a ring reset
  // interrupts still finishes its four phases. Its reply is then discarded.
  assign issue = (state == STOP_ISSUE) && !request && !ack_seen;

  always_ff @(posedge ring_clk) begin
    if (!handshake_rst_n) begin
      request <= 1'b0;
    end else if (request && ack_seen) begin
      request <= 1'b0;
    end else if (issue) begin
      request <= 1'b1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (issue) begin
      request_write <= hold_write;
      request_addr <= hold_addr;
      request_wdata <= hold_data;
    end
  end

  lp_sync u_ack_sync (
    .clk   (ring_clk),
    .rst_n (handshake_rst_n),
    .d     (ack),
    .q     (ack_seen)
  );

  // CORE SIDE OF THE HANDSHAKE
  // The fields are taken into core_clk flops first, so every flop that they reach is
  // enabled by the synchronized request alone.
  lp_sync u_request_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (request),
    .q     (request_seen)
  );

  assign capture = request_seen && !ack && !access_valid;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      access_valid <= 1'b0;
      ack <= 1'b0;
    end else begin
      access_valid <= capture;
      if (access_valid) begin
        ack <= 1'b1;
      end else if (!request_seen) begin
        ack <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (capture) begin
      access_write <= request_write;
      access_addr <= request_addr;
      access_wdata <= request_wdata;
    end
  end

  always_ff @(posedge core_clk) begin
    if (access_valid) begin
      reply_data <= access_rdata;
    end
  end

  // RETURN PATH
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
    end else begin
      ring_out_valid <= loop_in_valid;
      ring_out_data <= loop_in_data;
    end
  end

endmodule
