// Separable allocator and 4x4 flit crossbar from the VC queues to the router ports.
module lp_crossbar
  import lp_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               test_mode,

  // QUEUE STATE, FROM FLOPS
  input  logic [NUM_PORTS-1:0][NUM_VC-1:0]      vc_ready,
  input  logic [NUM_PORTS-1:0][NUM_VC-1:0][1:0] vc_route,
  input  logic [NUM_PORTS-1:0][NUM_VC-1:0]      vc_head,
  input  logic [NUM_PORTS-1:0][NUM_VC-1:0]      vc_tail,
  output logic [NUM_PORTS-1:0][NUM_VC-1:0]      pop,

  // QUEUE READ DATA, STAGE 3
  input  logic [NUM_PORTS-1:0]                  rd_valid,
  input  logic [NUM_PORTS-1:0][FLIT_W-1:0]      rd_flit,

  // ROUTER OUTPUTS
  input  logic [NUM_PORTS-1:0]                  link_up,
  input  logic [NUM_PORTS-1:0]                  link_up_next,   // both ready pins, not registered
  input  logic [NUM_PORTS-1:0]                  credit_valid,   // registered at the pins
  input  logic [NUM_PORTS-1:0][VC_W-1:0]        credit_vc,
  output logic [NUM_PORTS-1:0]                  out_valid,
  output logic [NUM_PORTS-1:0][FLIT_W-1:0]      out_flit
);

  localparam int PORT_W = $clog2(NUM_PORTS);
  localparam int READ_STAGES = 4;

  // ROUTER CREDITS AND PAIR HOLDS
  logic [NUM_PORTS-1:0][NUM_VC-1:0][ROUTER_CREDIT_W-1:0] credit_count;
  logic [NUM_PORTS-1:0][NUM_VC-1:0]                      credit_ok;
  logic [NUM_PORTS-1:0][NUM_VC-1:0]                      pair_granted;
  logic [NUM_PORTS-1:0][NUM_VC-1:0]                      held;
  logic [NUM_PORTS-1:0][NUM_VC-1:0][PORT_W-1:0]          owner;
  logic [NUM_PORTS-1:0][NUM_VC-1:0][NUM_PORTS-1:0]       avail;  // credit and pair allow this port
  logic [NUM_PORTS-1:0][NUM_VC-1:0]                      credit_ok_next;
  logic [NUM_PORTS-1:0][NUM_VC-1:0]                      held_next;
  logic [NUM_PORTS-1:0][NUM_VC-1:0][PORT_W-1:0]          owner_next;
  logic [NUM_PORTS-1:0][NUM_VC-1:0][NUM_PORTS-1:0]       avail_next;

  // ALLOCATION
  logic [NUM_PORTS-1:0][NUM_VC-1:0][NUM_PORTS-1:0] route_onehot;
  logic [NUM_PORTS-1:0][NUM_VC-1:0]                eligible;
  logic [NUM_PORTS-1:0][NUM_VC-1:0]                input_mask;
  logic [NUM_PORTS-1:0][NUM_VC-1:0]                vc_pick;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0]             port_target;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0]             output_request;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0]             output_mask;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0]             output_grant;
  logic [NUM_PORTS-1:0]                            port_granted;
  logic [NUM_PORTS-1:0]                            pick_tail;
  logic [NUM_PORTS-1:0][NUM_VC-1:0]                pair_grant;
  logic [NUM_PORTS-1:0]                            grant_tail;
  logic [NUM_PORTS-1:0][PORT_W-1:0]                grant_port;

  // READ PIPELINE
  logic [NUM_PORTS-1:0][READ_STAGES-1:0]             stage_valid;
  logic [NUM_PORTS-1:0][READ_STAGES-1:0][PORT_W-1:0] stage_port;
  logic [NUM_PORTS-1:0]                              mux_valid;

  // A round-robin pick starts above the last winner and wraps to the lowest request.
  function automatic logic [NUM_VC-1:0] pick_vc(input logic [NUM_VC-1:0] request,
                                                input logic [NUM_VC-1:0] mask);
    logic [NUM_VC-1:0] masked;
    logic              seen;
    masked = request & mask;
    if (masked == '0) begin
      masked = request;
    end
    seen = 1'b0;
    for (int i = 0; i < NUM_VC; i++) begin
      pick_vc[i] = masked[i] && !seen;
      seen = seen || masked[i];
    end
  endfunction

  // The next pointer masks the winner and every request below it.
  function automatic logic [NUM_VC-1:0] above_vc(input logic [NUM_VC-1:0] winner);
    logic seen;
    seen = 1'b0;
    for (int i = 0; i < NUM_VC; i++) begin
      above_vc[i] = seen;
      seen = seen || winner[i];
    end
  endfunction

  function automatic logic [NUM_PORTS-1:0] above_port(input logic [NUM_PORTS-1:0] winner);
    logic seen;
    seen = 1'b0;
    for (int i = 0; i < NUM_PORTS; i++) begin
      above_port[i] = seen;
      seen = seen || winner[i];
    end
  endfunction

  function automatic logic [NUM_PORTS-1:0] pick_port(input logic [NUM_PORTS-1:0] request,
                                                     input logic [NUM_PORTS-1:0] mask);
    logic [NUM_PORTS-1:0] masked;
    logic                 seen;
    masked = request & mask;
    if (masked == '0) begin
      masked = request;
    end
    seen = 1'b0;
    for (int i = 0; i < NUM_PORTS; i++) begin
      pick_port[i] = masked[i] && !seen;
      seen = seen || masked[i];
    end
  endfunction

  // REQUESTS
  // avail comes from the cycle before, so link_up holds off the grant in the first cycle
  // of a drop.
  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int v = 0; v < NUM_VC; v++) begin
        logic avail_here;
        avail_here = 1'b0;
        for (int o = 0; o < NUM_PORTS; o++) begin
          route_onehot[p][v][o] = vc_route[p][v] == PORT_W'(o);
          if (route_onehot[p][v][o]) begin
            avail_here = avail[o][v][p] && link_up[o];
          end
        end
        eligible[p][v] = vc_ready[p][v] && avail_here;
      end
    end
  end

  // INPUT ARBITERS
  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      vc_pick[p] = pick_vc(eligible[p], input_mask[p]);
      pick_tail[p] = |(vc_pick[p] & vc_tail[p]);
      for (int o = 0; o < NUM_PORTS; o++) begin
        port_target[p][o] = 1'b0;
        for (int v = 0; v < NUM_VC; v++) begin
          port_target[p][o] = port_target[p][o] || (vc_pick[p][v] && route_onehot[p][v][o]);
        end
      end
    end
  end

  // OUTPUT ARBITERS
  always_comb begin
    for (int o = 0; o < NUM_PORTS; o++) begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        output_request[o][p] = port_target[p][o];
      end
      output_grant[o] = pick_port(output_request[o], output_mask[o]);
    end

    for (int p = 0; p < NUM_PORTS; p++) begin
      port_granted[p] = 1'b0;
      for (int o = 0; o < NUM_PORTS; o++) begin
        port_granted[p] = port_granted[p] || output_grant[o][p];
      end
      pop[p] = port_granted[p] ? vc_pick[p] : '0;
    end
  end

  // GRANTED PAIRS
  always_comb begin
    for (int o = 0; o < NUM_PORTS; o++) begin
      grant_port[o] = '0;
      grant_tail[o] = 1'b0;
      pair_grant[o] = '0;
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (output_grant[o][p]) begin
          grant_port[o] = grant_port[o] | PORT_W'(p);
          grant_tail[o] = grant_tail[o] || pick_tail[p];
          pair_grant[o] = pair_grant[o] | vc_pick[p];
        end
      end
    end
  end

  // ARBITER POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_mask <= '0;
      output_mask <= '0;
    end else begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (port_granted[p]) begin
          input_mask[p] <= above_vc(vc_pick[p]);
        end
      end
      for (int o = 0; o < NUM_PORTS; o++) begin
        if (|output_grant[o]) begin
          output_mask[o] <= above_port(output_grant[o]);
        end
      end
    end
  end

  // PAIR HOLDS AND ROUTER CREDITS
  // A granted flit that is not a tail keeps its router (output, VC) pair for its own
  // (port, VC), so a packet's flits reach the router in one piece. Credit and pair
  // state are folded into one flag per port ahead of time, so allocation starts from it.
  always_comb begin
    for (int o = 0; o < NUM_PORTS; o++) begin
      for (int v = 0; v < NUM_VC; v++) begin
        logic returned;
        logic spendable_ge2;
        returned = credit_valid[o] && (credit_vc[o] == VC_W'(v));
        spendable_ge2 = credit_count[o][v] > (pair_granted[o][v] ? ROUTER_CREDIT_W'(2)
                                                                 : ROUTER_CREDIT_W'(1));
        held_next[o][v] = pair_grant[o][v] ? !grant_tail[o] : held[o][v];
        owner_next[o][v] = pair_grant[o][v] ? grant_port[o] : owner[o][v];
        credit_ok_next[o][v] = link_up[o]
                               && (returned || (pair_grant[o][v] ? spendable_ge2 : credit_ok[o][v]));
        for (int p = 0; p < NUM_PORTS; p++) begin
          if (pair_grant[o][v]) begin
            avail_next[o][v][p] = link_up[o] && (returned || spendable_ge2)
                                  && (grant_tail[o] || output_grant[o][p]);
          end else begin
            avail_next[o][v][p] = link_up[o] && (returned || credit_ok[o][v])
                                  && (!held[o][v] || (owner[o][v] == PORT_W'(p)));
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= '0;
      owner <= '0;
      credit_ok <= '0;
      avail <= '0;
    end else begin
      held <= held_next;
      owner <= owner_next;
      credit_ok <= credit_ok_next;
      avail <= avail_next;
    end
  end

  // The counter takes each grant one cycle late, from a register, so no adder sits
  // behind the allocation. The flag above counts the grant at once.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_count <= '0;
      pair_granted <= '0;
    end else begin
      for (int o = 0; o < NUM_PORTS; o++) begin
        for (int v = 0; v < NUM_VC; v++) begin
          pair_granted[o][v] <= pair_grant[o][v] && link_up[o];
          if (!link_up[o]) begin
            credit_count[o][v] <= '0;
          end else begin
            credit_count[o][v] <= credit_count[o][v]
                                  + ROUTER_CREDIT_W'(credit_valid[o] && (credit_vc[o] == VC_W'(v)))
                                  - ROUTER_CREDIT_W'(pair_granted[o][v]);
          end
        end
      end
    end
  end

  // GRANT PIPELINE, STAGES 0 TO 3
  // Every stage drops its flit while link_up is low, so a flit granted before a drop
  // never reaches the router, however soon the output comes up again.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_port <= '0;
    end else begin
      for (int o = 0; o < NUM_PORTS; o++) begin
        stage_valid[o][0] <= |output_grant[o];
        stage_port[o][0] <= grant_port[o];
        for (int s = 1; s < READ_STAGES; s++) begin
          stage_valid[o][s] <= stage_valid[o][s-1] && link_up[o];
          stage_port[o][s] <= stage_port[o][s-1];
        end
      end
    end
  end

  // STAGE 4 OUTPUT MUX AND STAGE 5 PIN REGISTER
  // The pin register also takes the ready pins themselves, so no flit goes out in the
  // first cycle of link_up low.
  for (genvar o = 0; o < NUM_PORTS; o++) begin : g_output
    logic              mux_gclk;
    logic              pin_gclk;
    logic [FLIT_W-1:0] mux_flit;
    logic [FLIT_W-1:0] pin_flit;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        mux_valid[o] <= 1'b0;
        out_valid[o] <= 1'b0;
      end else begin
        mux_valid[o] <= stage_valid[o][READ_STAGES-1] && link_up[o];
        out_valid[o] <= mux_valid[o] && link_up[o] && link_up_next[o];
      end
    end

    lp_clock_gate u_mux_gate (
      .clk         (clk),
      .enable      (stage_valid[o][READ_STAGES-1]),
      .test_enable (test_mode),
      .gclk        (mux_gclk)
    );

    always_ff @(posedge mux_gclk) begin
      mux_flit <= rd_flit[stage_port[o][READ_STAGES-1]];
    end

    lp_clock_gate u_pin_gate (
      .clk         (clk),
      .enable      (mux_valid[o]),
      .test_enable (test_mode),
      .gclk        (pin_gclk)
    );

    always_ff @(posedge pin_gclk) begin
      pin_flit <= mux_flit;
    end

    assign out_flit[o] = pin_flit;

    // CHECKS
    a_read_aligned: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      stage_valid[o][READ_STAGES-1] |-> rd_valid[stage_port[o][READ_STAGES-1]]);

    // A grant registered in stage 0 leaves the pins five cycles later if link_up stays high.
    a_six_stages: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      (&{$past(rst_n, 1), $past(rst_n, 2), $past(rst_n, 3), $past(rst_n, 4), $past(rst_n, 5)})
      |-> out_valid[o] == ($past(stage_valid[o][0], 5)
                           && (&{$past(link_up[o], 5), $past(link_up[o], 4), $past(link_up[o], 3),
                                 $past(link_up[o], 2), $past(link_up[o], 1), link_up[o]})));

    a_no_grant_down: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      |output_grant[o] |-> link_up[o]);
  end

  for (genvar o = 0; o < NUM_PORTS; o++) begin : g_pair_check
    for (genvar v = 0; v < NUM_VC; v++) begin : g_vc
      a_packet_whole: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        pair_grant[o][v] && held[o][v] |-> (owner[o][v] == grant_port[o])
                                            && !vc_head[grant_port[o]][v]);

      a_packet_starts: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        pair_grant[o][v] && !held[o][v] |-> vc_head[grant_port[o]][v]);

      a_credit_room: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        !(credit_valid[o] && (credit_vc[o] == VC_W'(v)) && !pair_granted[o][v]
          && (&credit_count[o][v])));
    end
  end

endmodule
