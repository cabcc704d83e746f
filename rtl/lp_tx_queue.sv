// Per-VC transmit queues with router credit return and far-end credit choice.
module lp_tx_queue
  import lp_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_mode,

  input  logic                      txf_valid,
  input  logic [FLIT_W-1:0]         txf_flit,
  input  logic                      txf_ready,
  output logic                      txf_credit_valid,
  output logic [VC_W-1:0]           txf_credit_vc,

  output logic                      flit_valid,
  output logic [FLIT_W-1:0]         flit,
  input  logic                      flit_take,

  input  logic                      far_credit_valid,
  input  logic [VC_W-1:0]           far_credit_vc,
  input  logic [COUNT_W-1:0]        far_credit_count,
  input  logic                      load_counts,
  input  logic                      load_freed,
  input  logic [NUM_VC*COUNT_W-1:0] far_accepted,
  input  logic [NUM_VC*COUNT_W-1:0] far_freed,
  input  logic                      drop_window
);

  localparam int DEPTH = TXQ_DEPTH;
  localparam int PTR_W = 3;
  localparam int FILL_W = PTR_W + 1;
  localparam int SHARED_W = 9;

  // Steps from the VC after last to vc, going round.
  function automatic int distance_after(logic [VC_W-1:0] last, int vc);
    int distance;
    distance = vc - int'(last) - 1;
    if (distance < 0) begin
      distance = distance + NUM_VC;
    end
    return distance;
  endfunction

  // QUEUE STATE
  logic [NUM_VC-1:0][PTR_W-1:0]  head_ptr;
  logic [NUM_VC-1:0][PTR_W-1:0]  tail_ptr;
  logic [NUM_VC-1:0][FILL_W-1:0] fill;
  logic [NUM_VC-1:0][FLIT_W-1:0] head_flit;
  logic [NUM_VC-1:0]             write_vc;
  logic [NUM_VC-1:0]             full;
  logic [NUM_VC-1:0]             dequeue;
  logic [VC_W-1:0]               arrival_vc;

  assign arrival_vc = txf_flit[F_VC_LO +: VC_W];

  for (genvar vc = 0; vc < NUM_VC; vc++) begin : g_queue
    logic [DEPTH-1:0][FLIT_W-1:0] entry;

    assign write_vc[vc] = txf_valid && arrival_vc == VC_W'(vc);
    assign full[vc] = fill[vc] == FILL_W'(DEPTH);

    for (genvar slot = 0; slot < DEPTH; slot++) begin : g_entry
      logic              gated_clk;
      logic [FLIT_W-1:0] stored;

      lp_clock_gate u_gate (
        .clk         (clk),
        .enable      (write_vc[vc] && tail_ptr[vc] == PTR_W'(slot)),
        .test_enable (test_mode),
        .gclk        (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        stored <= txf_flit;
      end

      assign entry[slot] = stored;
    end

    assign head_flit[vc] = entry[head_ptr[vc]];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_ptr <= '0;
      tail_ptr <= '0;
      fill <= '0;
    end else begin
      for (int vc = 0; vc < NUM_VC; vc++) begin
        if (write_vc[vc]) begin
          tail_ptr[vc] <= tail_ptr[vc] + PTR_W'(1);
        end
        if (dequeue[vc]) begin
          head_ptr[vc] <= head_ptr[vc] + PTR_W'(1);
        end
        fill[vc] <= dequeue[vc] ? fill[vc] + FILL_W'(write_vc[vc]) - FILL_W'(1) : fill[vc] + FILL_W'(write_vc[vc]);
      end
    end
  end

  // FAR-END COUNTS
  // Credits from the far end are registered once before use. A late credit
  // only delays a send, it never allows one too many.
  logic                             credit_valid_q;
  logic [VC_W-1:0]                  credit_vc_q;
  logic [COUNT_W-1:0]               credit_count_q;
  logic [NUM_VC-1:0][COUNT_W-1:0]   sent_count;
  logic [NUM_VC-1:0][COUNT_W-1:0]   freed_count;
  logic                             counts_loaded;
  logic                             offer_full;
  logic [VC_W-1:0]                  offer_vc;
  logic [FLIT_W-1:0]                offer_flit;
  logic                             take;

  assign take = flit_take && flit_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_valid_q <= 1'b0;
    end else begin
      credit_valid_q <= far_credit_valid;
    end
  end

  always_ff @(posedge clk) begin
    credit_vc_q <= far_credit_vc;
    credit_count_q <= far_credit_count;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent_count <= '0;
      freed_count <= '0;
    end else begin
      for (int vc = 0; vc < NUM_VC; vc++) begin
        if (drop_window) begin
          sent_count[vc] <= '0;
          freed_count[vc] <= '0;
        end else if (load_counts) begin
          sent_count[vc] <= far_accepted[COUNT_W*vc +: COUNT_W];
          freed_count[vc] <= far_freed[COUNT_W*vc +: COUNT_W];
        end else if (load_freed) begin
          freed_count[vc] <= far_freed[COUNT_W*vc +: COUNT_W];
          if (take && offer_vc == VC_W'(vc)) begin
            sent_count[vc] <= sent_count[vc] + COUNT_W'(1);
          end
        end else begin
          if (take && offer_vc == VC_W'(vc)) begin
            sent_count[vc] <= sent_count[vc] + COUNT_W'(1);
          end
          if (credit_valid_q && credit_vc_q == VC_W'(vc)) begin
            freed_count[vc] <= credit_count_q;
          end
        end
      end
    end
  end

  // The counts of a reset end are zero until the partner's are loaded. A flit
  // chosen on them could find no room after the load and hold the offer
  // register against every other VC, so nothing is offered before the load.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counts_loaded <= 1'b0;
    end else if (load_counts) begin
      counts_loaded <= 1'b1;
    end
  end

  // OUTSTANDING FLITS
  // The far queue's occupancy per VC is registered one cycle behind the
  // counts, and the shared-pool sum two cycles behind. The credit check adds
  // back every flit taken since then and the one on offer. A load of the
  // counts holds the choice until both sums have caught up.
  logic [NUM_VC-1:0][COUNT_W-1:0] outstanding;
  logic [NUM_VC-1:0][COUNT_W-1:0] outstanding_q;
  logic [NUM_VC-1:0][COUNT_W-1:0] excess_q;
  logic [SHARED_W-1:0]            shared_sum;
  logic [SHARED_W-1:0]            shared_q;
  logic [NUM_VC-1:0]              last_take;
  logic                           earlier_take;
  logic [1:0]                     settle;

  always_comb begin
    shared_sum = '0;
    for (int vc = 0; vc < NUM_VC; vc++) begin
      outstanding[vc] = sent_count[vc] - freed_count[vc];
      shared_sum = shared_sum + SHARED_W'(excess_q[vc]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding_q <= '0;
      excess_q <= '0;
      shared_q <= '0;
      last_take <= '0;
      earlier_take <= 1'b0;
      settle <= '0;
    end else begin
      outstanding_q <= outstanding;
      for (int vc = 0; vc < NUM_VC; vc++) begin
        excess_q[vc] <= outstanding[vc] >= COUNT_W'(VCQ_RESERVED) ? outstanding[vc] - COUNT_W'(VCQ_RESERVED) : '0;
        last_take[vc] <= take && offer_vc == VC_W'(vc);
      end
      shared_q <= shared_sum;
      earlier_take <= |last_take;
      if (load_counts || load_freed) begin
        settle <= 2'd2;
      end else if (settle != '0) begin
        settle <= settle - 2'd1;
      end
    end
  end

  // CREDIT CHECK
  logic [NUM_VC-1:0]   pending;
  logic [NUM_VC-1:0]   room_reserved;
  logic [1:0]          recent_takes;
  logic                room_shared;

  always_comb begin
    recent_takes = 2'(|last_take) + 2'(earlier_take);
    room_shared = shared_q + SHARED_W'(recent_takes) + SHARED_W'(offer_full) < SHARED_W'(VCQ_SHARED);
    for (int vc = 0; vc < NUM_VC; vc++) begin
      pending[vc] = offer_full && offer_vc == VC_W'(vc);
      room_reserved[vc] = COUNT_W'(outstanding_q[vc] + COUNT_W'(last_take[vc]) + COUNT_W'(pending[vc]))
                          < COUNT_W'(VCQ_RESERVED);
    end
  end

  // VC CHOICE
  logic [NUM_VC-1:0] discard;
  logic [NUM_VC-1:0] open_packet;
  logic [NUM_VC-1:0] eligible;
  logic [NUM_VC-1:0] grant;
  logic [VC_W-1:0]   grant_vc;
  logic [VC_W-1:0]   last_grant;
  logic              refill;
  logic [FLIT_W-1:0] grant_flit;

  for (genvar vc = 0; vc < NUM_VC; vc++) begin : g_eligible
    assign eligible[vc] = fill[vc] != '0 && !discard[vc] && (room_reserved[vc] || room_shared);
  end

  // Round robin: the eligible VC nearest after the last grant wins.
  always_comb begin
    grant = '0;
    grant_vc = '0;
    for (int distance = NUM_VC - 1; distance >= 0; distance--) begin
      for (int vc = 0; vc < NUM_VC; vc++) begin
        if (eligible[vc] && distance_after(last_grant, vc) == distance) begin
          grant = '0;
          grant[vc] = 1'b1;
          grant_vc = VC_W'(vc);
        end
      end
    end
  end

  always_comb begin
    grant_flit = '0;
    for (int vc = 0; vc < NUM_VC; vc++) begin
      grant_flit = grant_flit | (head_flit[vc] & {FLIT_W{grant[vc]}});
    end
  end

  assign refill = (!offer_full || take) && counts_loaded && settle == '0 && !load_counts && !load_freed && !drop_window
                  && |eligible;

  // OFFER REGISTER
  logic offer_gclk;

  lp_clock_gate u_offer_gate (
    .clk         (clk),
    .enable      (refill),
    .test_enable (test_mode),
    .gclk        (offer_gclk)
  );

  always_ff @(posedge offer_gclk) begin
    offer_flit <= grant_flit;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offer_full <= 1'b0;
      offer_vc <= '0;
      last_grant <= VC_W'(NUM_VC - 1);
    end else if (refill) begin
      offer_full <= 1'b1;
      offer_vc <= grant_vc;
      last_grant <= grant_vc;
    end else if (drop_window && |(open_packet & pending)) begin
      offer_full <= 1'b0;
    end else if (take) begin
      offer_full <= 1'b0;
    end
  end

  assign flit_valid = offer_full;
  assign flit = offer_flit;

  // PARTLY SENT PACKETS
  // After the far end loses its core state, the rest of every packet whose
  // head went out is dropped up to its tail, and its entries go back to the
  // router as credits.
  logic [NUM_VC-1:0] discard_pop;

  for (genvar vc = 0; vc < NUM_VC; vc++) begin : g_discard
    assign discard_pop[vc] = discard[vc] && fill[vc] != '0;
    assign dequeue[vc] = discard_pop[vc] || (refill && grant[vc]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_packet <= '0;
      discard <= '0;
    end else begin
      for (int vc = 0; vc < NUM_VC; vc++) begin
        if (drop_window && open_packet[vc]) begin
          discard[vc] <= !(offer_full && offer_vc == VC_W'(vc) && offer_flit[F_TAIL]);
        end else if (discard_pop[vc] && head_flit[vc][F_TAIL]) begin
          discard[vc] <= 1'b0;
        end

        if (drop_window) begin
          open_packet[vc] <= 1'b0;
        end else if (take && offer_vc == VC_W'(vc)) begin
          open_packet[vc] <= !offer_flit[F_TAIL];
        end
      end
    end
  end

  // ROUTER CREDITS
  // While the router side is down every free entry counts as unreported, so
  // the router gets one credit per free entry when it comes up. The entry
  // freed this cycle comes in last, because the dequeue is decided late.
  logic [NUM_VC-1:0][FILL_W-1:0] unreported;
  logic [NUM_VC-1:0]             credit_grant;
  logic [VC_W-1:0]               credit_vc;
  logic [VC_W-1:0]               last_credit_vc;
  logic                          credit_send;

  always_comb begin
    credit_grant = '0;
    credit_vc = '0;
    for (int distance = NUM_VC - 1; distance >= 0; distance--) begin
      for (int vc = 0; vc < NUM_VC; vc++) begin
        if (unreported[vc] != '0 && distance_after(last_credit_vc, vc) == distance) begin
          credit_grant = '0;
          credit_grant[vc] = 1'b1;
          credit_vc = VC_W'(vc);
        end
      end
    end
  end

  assign credit_send = txf_ready && |credit_grant;
  assign txf_credit_valid = credit_send;
  assign txf_credit_vc = credit_vc;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unreported <= {NUM_VC{FILL_W'(DEPTH)}};
      last_credit_vc <= VC_W'(NUM_VC - 1);
    end else begin
      if (credit_send) begin
        last_credit_vc <= credit_vc;
      end
      for (int vc = 0; vc < NUM_VC; vc++) begin
        logic [FILL_W-1:0] kept;
        kept = txf_ready ? unreported[vc] - FILL_W'(credit_send && credit_grant[vc]) : FILL_W'(DEPTH) - fill[vc];
        unreported[vc] <= dequeue[vc] ? kept + FILL_W'(1) : kept;
      end
    end
  end

  // CHECKS
  a_ready_for_flits: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) txf_valid |-> txf_ready);
  a_vc_in_range: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) txf_valid |-> int'(arrival_vc) < NUM_VC);
  a_no_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(|(write_vc & full)));
  a_take_apart_from_loads: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) flit_take |-> !(load_counts || drop_window));
  a_load_counts_once: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) load_counts |-> !counts_loaded && !offer_full);

endmodule
