// Four-port link unit between the serial-link PHYs and one side of the switch router.
module dione_lp
  import lp_pkg::*;
(
  // CORE AND RING
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   ring_clk,
  input  logic                   ring_rst_n,
  input  logic                   ring_in_valid,
  input  logic [RING_W-1:0]      ring_in_data,
  output logic                   ring_out_valid,
  output logic [RING_W-1:0]      ring_out_data,

  // PHY PORT 0
  input  logic                   p0_rx_clk,
  input  logic                   p0_rx_rst_n,
  input  logic [WORD_W-1:0]      p0_rx_data,
  input  logic [NUM_LANES-1:0]   p0_rx_valid,
  input  logic                   p0_tx_clk,
  input  logic                   p0_tx_rst_n,
  output logic [WORD_W-1:0]      p0_tx_data,
  output logic [NUM_LANES-1:0]   p0_tx_valid,
  output logic [NUM_LANES-1:0]   p0_tx_fclk,

  // PHY PORT 1
  input  logic                   p1_rx_clk,
  input  logic                   p1_rx_rst_n,
  input  logic [WORD_W-1:0]      p1_rx_data,
  input  logic [NUM_LANES-1:0]   p1_rx_valid,
  input  logic                   p1_tx_clk,
  input  logic                   p1_tx_rst_n,
  output logic [WORD_W-1:0]      p1_tx_data,
  output logic [NUM_LANES-1:0]   p1_tx_valid,
  output logic [NUM_LANES-1:0]   p1_tx_fclk,

  // PHY PORT 2
  input  logic                   p2_rx_clk,
  input  logic                   p2_rx_rst_n,
  input  logic [WORD_W-1:0]      p2_rx_data,
  input  logic [NUM_LANES-1:0]   p2_rx_valid,
  input  logic                   p2_tx_clk,
  input  logic                   p2_tx_rst_n,
  output logic [WORD_W-1:0]      p2_tx_data,
  output logic [NUM_LANES-1:0]   p2_tx_valid,
  output logic [NUM_LANES-1:0]   p2_tx_fclk,

  // PHY PORT 3
  input  logic                   p3_rx_clk,
  input  logic                   p3_rx_rst_n,
  input  logic [WORD_W-1:0]      p3_rx_data,
  input  logic [NUM_LANES-1:0]   p3_rx_valid,
  input  logic                   p3_tx_clk,
  input  logic                   p3_tx_rst_n,
  output logic [WORD_W-1:0]      p3_tx_data,
  output logic [NUM_LANES-1:0]   p3_tx_valid,
  output logic [NUM_LANES-1:0]   p3_tx_fclk,

  // ROUTER PORT 0
  output logic                   rtr0_out_valid,
  output logic [FLIT_W-1:0]      rtr0_out_flit,
  input  logic                   rtr0_out_credit_valid,
  input  logic [VC_W-1:0]        rtr0_out_credit_vc,
  input  logic                   rtr0_in_valid,
  input  logic [FLIT_W-1:0]      rtr0_in_flit,
  output logic                   rtr0_in_credit_valid,
  output logic [VC_W-1:0]        rtr0_in_credit_vc,
  input  logic                   rtr0_ready_in,
  output logic                   rtr0_ready_out,

  // ROUTER PORT 1
  output logic                   rtr1_out_valid,
  output logic [FLIT_W-1:0]      rtr1_out_flit,
  input  logic                   rtr1_out_credit_valid,
  input  logic [VC_W-1:0]        rtr1_out_credit_vc,
  input  logic                   rtr1_in_valid,
  input  logic [FLIT_W-1:0]      rtr1_in_flit,
  output logic                   rtr1_in_credit_valid,
  output logic [VC_W-1:0]        rtr1_in_credit_vc,
  input  logic                   rtr1_ready_in,
  output logic                   rtr1_ready_out,

  // ROUTER PORT 2
  output logic                   rtr2_out_valid,
  output logic [FLIT_W-1:0]      rtr2_out_flit,
  input  logic                   rtr2_out_credit_valid,
  input  logic [VC_W-1:0]        rtr2_out_credit_vc,
  input  logic                   rtr2_in_valid,
  input  logic [FLIT_W-1:0]      rtr2_in_flit,
  output logic                   rtr2_in_credit_valid,
  output logic [VC_W-1:0]        rtr2_in_credit_vc,
  input  logic                   rtr2_ready_in,
  output logic                   rtr2_ready_out,

  // ROUTER PORT 3
  output logic                   rtr3_out_valid,
  output logic [FLIT_W-1:0]      rtr3_out_flit,
  input  logic                   rtr3_out_credit_valid,
  input  logic [VC_W-1:0]        rtr3_out_credit_vc,
  input  logic                   rtr3_in_valid,
  input  logic [FLIT_W-1:0]      rtr3_in_flit,
  output logic                   rtr3_in_credit_valid,
  output logic [VC_W-1:0]        rtr3_in_credit_vc,
  input  logic                   rtr3_ready_in,
  output logic                   rtr3_ready_out,

  // TEST
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int RESET_STAGES = 2;
  localparam int TOP_RESET_COPIES = NUM_PORTS + 2;
  localparam int COPY_CROSSBAR = NUM_PORTS;
  localparam int COPY_REGS = NUM_PORTS + 1;

  // RESETS
  logic                                         core_rst_sync_n;
  logic                                         ring_rst_sync_n;
  logic                                         handshake_rst_n;
  logic [NUM_PORTS-1:0][RESET_STAGES-1:0]       core_reset_pipe;
  logic [RESET_STAGES-2:0]                      top_reset_pipe;
  logic [TOP_RESET_COPIES-1:0]                  top_reset_copy;
  logic [NUM_PORTS:0][RESET_STAGES-1:0]         ring_reset_pipe;
  logic [NUM_PORTS-1:0]                         port_core_rst_n;
  logic [NUM_PORTS-1:0]                         port_ring_rst_n;
  logic [NUM_PORTS-1:0]                         queue_rst_n;      // VC queue and router side of each port
  logic                                         crossbar_rst_n;
  logic                                         regs_rst_n;       // top registers and ring head
  logic                                         top_ring_rst_n;

  // ROUTER PINS AS ARRAYS
  logic [NUM_PORTS-1:0]                         rtr_out_valid;
  logic [NUM_PORTS-1:0][FLIT_W-1:0]             rtr_out_flit;
  logic [NUM_PORTS-1:0]                         rtr_out_credit_valid;
  logic [NUM_PORTS-1:0][VC_W-1:0]               rtr_out_credit_vc;
  logic [NUM_PORTS-1:0]                         rtr_in_valid;
  logic [NUM_PORTS-1:0][FLIT_W-1:0]             rtr_in_flit;
  logic [NUM_PORTS-1:0]                         rtr_in_credit_valid;
  logic [NUM_PORTS-1:0][VC_W-1:0]               rtr_in_credit_vc;
  logic [NUM_PORTS-1:0]                         rtr_ready_in;
  logic [NUM_PORTS-1:0]                         rtr_ready_out;

  // ROUTER SIDE REGISTERS
  logic [NUM_PORTS-1:0]                         link_up;
  logic [NUM_PORTS-1:0]                         link_up_next;     // both ready pins high
  logic [NUM_PORTS-1:0]                         out_credit_valid;
  logic [NUM_PORTS-1:0][VC_W-1:0]               out_credit_vc;

  // PARTITION LINKS
  logic [NUM_PORTS-1:0]                         rxf_valid;
  logic [NUM_PORTS-1:0][FLIT_W-1:0]             rxf_flit;
  logic [NUM_PORTS-1:0]                         rxf_free_valid;
  logic [NUM_PORTS-1:0][VC_W-1:0]               rxf_free_vc;
  logic [NUM_PORTS-1:0]                         txf_valid;
  logic [NUM_PORTS-1:0][FLIT_W-1:0]             txf_flit;
  logic [NUM_PORTS-1:0]                         txf_ready;
  logic [NUM_PORTS-1:0]                         txf_credit_valid;
  logic [NUM_PORTS-1:0][VC_W-1:0]               txf_credit_vc;
  logic [NUM_PORTS:0]                           ring_link_valid;
  logic [NUM_PORTS:0][RING_W-1:0]               ring_link_data;

  // QUEUES AND CROSSBAR
  logic [NUM_PORTS-1:0][NUM_VC-1:0]             vc_ready;
  logic [NUM_PORTS-1:0][NUM_VC-1:0][1:0]        vc_route;
  logic [NUM_PORTS-1:0][NUM_VC-1:0]             vc_head;
  logic [NUM_PORTS-1:0][NUM_VC-1:0]             vc_tail;
  logic [NUM_PORTS-1:0][NUM_VC-1:0]             pop;
  logic [NUM_PORTS-1:0]                         rd_valid;
  logic [NUM_PORTS-1:0][FLIT_W-1:0]             rd_flit;

  // TOP REGISTERS
  logic                                         access_valid;
  logic                                         access_write;
  logic [7:0]                                   access_addr;
  logic [31:0]                                  access_wdata;
  logic [31:0]                                  access_rdata;
  logic [NUM_PORTS-1:0]                         vcq_corrected;
  logic [NUM_PORTS-1:0]                         vcq_detected;
  logic [NUM_PORTS-1:0]                         inj_arm;
  logic                                         inj_double;
  logic [7:0]                                   inj_bit_a;
  logic [7:0]                                   inj_bit_b;
  logic [NUM_PORTS-1:0]                         inj_done;

  // RESET SYNCHRONIZERS
  lp_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_sync_n)
  );

  lp_reset_sync u_ring_reset_sync (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_rst_sync_n)
  );

  lp_reset_sync u_handshake_reset_sync (
    .clk       (ring_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (handshake_rst_n)
  );

  // RESET PIPELINES
  // Every partition and the top's own logic get a pipeline of the same depth, so all of
  // them leave reset in the same cycle. The top's last stage is copied for each group of
  // logic that is placed together, because one flop cannot reach the whole strip in a cycle.
  always_ff @(posedge core_clk) begin
    for (int d = 0; d < NUM_PORTS; d++) begin
      core_reset_pipe[d] <= {core_reset_pipe[d][RESET_STAGES-2:0], core_rst_sync_n};
    end

    top_reset_pipe[0] <= core_rst_sync_n;
    for (int s = 1; s < RESET_STAGES - 1; s++) begin
      top_reset_pipe[s] <= top_reset_pipe[s-1];
    end
    top_reset_copy <= {TOP_RESET_COPIES{top_reset_pipe[RESET_STAGES-2]}};
  end

  always_ff @(posedge ring_clk) begin
    for (int d = 0; d <= NUM_PORTS; d++) begin
      ring_reset_pipe[d] <= {ring_reset_pipe[d][RESET_STAGES-2:0], ring_rst_sync_n};
    end
  end

  always_comb begin
    for (int n = 0; n < NUM_PORTS; n++) begin
      port_core_rst_n[n] = core_reset_pipe[n][RESET_STAGES-1];
      port_ring_rst_n[n] = ring_reset_pipe[n][RESET_STAGES-1];
    end
  end

  assign queue_rst_n = top_reset_copy[NUM_PORTS-1:0];
  assign crossbar_rst_n = top_reset_copy[COPY_CROSSBAR];
  assign regs_rst_n = top_reset_copy[COPY_REGS];
  assign top_ring_rst_n = ring_reset_pipe[NUM_PORTS][RESET_STAGES-1];

  // ROUTER PIN MAP
  assign rtr0_out_valid = rtr_out_valid[0];
  assign rtr1_out_valid = rtr_out_valid[1];
  assign rtr2_out_valid = rtr_out_valid[2];
  assign rtr3_out_valid = rtr_out_valid[3];
  assign rtr0_out_flit = rtr_out_flit[0];
  assign rtr1_out_flit = rtr_out_flit[1];
  assign rtr2_out_flit = rtr_out_flit[2];
  assign rtr3_out_flit = rtr_out_flit[3];
  assign rtr_out_credit_valid = {rtr3_out_credit_valid, rtr2_out_credit_valid, rtr1_out_credit_valid, rtr0_out_credit_valid};
  assign rtr_out_credit_vc = {rtr3_out_credit_vc, rtr2_out_credit_vc, rtr1_out_credit_vc, rtr0_out_credit_vc};
  assign rtr_in_valid = {rtr3_in_valid, rtr2_in_valid, rtr1_in_valid, rtr0_in_valid};
  assign rtr_in_flit = {rtr3_in_flit, rtr2_in_flit, rtr1_in_flit, rtr0_in_flit};
  assign rtr0_in_credit_valid = rtr_in_credit_valid[0];
  assign rtr1_in_credit_valid = rtr_in_credit_valid[1];
  assign rtr2_in_credit_valid = rtr_in_credit_valid[2];
  assign rtr3_in_credit_valid = rtr_in_credit_valid[3];
  assign rtr0_in_credit_vc = rtr_in_credit_vc[0];
  assign rtr1_in_credit_vc = rtr_in_credit_vc[1];
  assign rtr2_in_credit_vc = rtr_in_credit_vc[2];
  assign rtr3_in_credit_vc = rtr_in_credit_vc[3];
  assign rtr_ready_in = {rtr3_ready_in, rtr2_ready_in, rtr1_ready_in, rtr0_ready_in};
  assign rtr0_ready_out = rtr_ready_out[0];
  assign rtr1_ready_out = rtr_ready_out[1];
  assign rtr2_ready_out = rtr_ready_out[2];
  assign rtr3_ready_out = rtr_ready_out[3];

  // ROUTER SIDE OF EACH PORT
  for (genvar r = 0; r < NUM_PORTS; r++) begin : g_router
    logic              in_valid_first;
    logic              in_ready_first;
    logic [FLIT_W-1:0] in_flit_first;
    logic [FLIT_W-1:0] in_flit_second;
    logic              in_first_gclk;
    logic              in_second_gclk;
    logic              credit_valid_first;
    logic [VC_W-1:0]   credit_vc_first;
    logic [2:0]        up_before;          // link_up of the last three cycles

    // READY AND LINK UP
    assign link_up_next[r] = rtr_ready_in[r] && rtr_ready_out[r];

    always_ff @(posedge core_clk) begin
      if (!queue_rst_n[r]) begin
        rtr_ready_out[r] <= 1'b0;
        link_up[r] <= 1'b0;
      end else begin
        rtr_ready_out[r] <= 1'b1;
        link_up[r] <= link_up_next[r];
      end
    end

    // CREDITS FROM THE ROUTER
    always_ff @(posedge core_clk) begin
      if (!queue_rst_n[r]) begin
        out_credit_valid[r] <= 1'b0;
        out_credit_vc[r] <= '0;
      end else begin
        out_credit_valid[r] <= rtr_out_credit_valid[r];
        out_credit_vc[r] <= rtr_out_credit_vc[r];
      end
    end

    // FLITS TO THE PARTITION, TWO STAGES
    always_ff @(posedge core_clk) begin
      if (!queue_rst_n[r]) begin
        in_valid_first <= 1'b0;
        in_ready_first <= 1'b0;
        txf_valid[r] <= 1'b0;
        txf_ready[r] <= 1'b0;
      end else begin
        in_valid_first <= rtr_in_valid[r] && link_up[r];
        in_ready_first <= link_up[r];
        txf_valid[r] <= in_valid_first;
        txf_ready[r] <= in_ready_first;
      end
    end

    lp_clock_gate u_in_first_gate (
      .clk         (core_clk),
      .enable      (rtr_in_valid[r]),
      .test_enable (test_mode),
      .gclk        (in_first_gclk)
    );

    always_ff @(posedge in_first_gclk) begin
      in_flit_first <= rtr_in_flit[r];
    end

    lp_clock_gate u_in_second_gate (
      .clk         (core_clk),
      .enable      (in_valid_first),
      .test_enable (test_mode),
      .gclk        (in_second_gclk)
    );

    always_ff @(posedge in_second_gclk) begin
      in_flit_second <= in_flit_first;
    end

    assign txf_flit[r] = in_flit_second;

    // CREDITS TO THE ROUTER, TWO STAGES
    // The partition sees a drop on txf_ready three cycles after link_up falls and then
    // counts every free entry again, so a credit that it formed in between must never
    // reach the router. The first stage passes a credit only after four cycles of link_up,
    // and the pin register only if link_up stays high in the cycle the credit goes out.
    always_ff @(posedge core_clk) begin
      if (!queue_rst_n[r]) begin
        up_before <= '0;
        credit_valid_first <= 1'b0;
        credit_vc_first <= '0;
        rtr_in_credit_valid[r] <= 1'b0;
        rtr_in_credit_vc[r] <= '0;
      end else begin
        up_before <= {up_before[1:0], link_up[r]};
        credit_valid_first <= txf_credit_valid[r] && link_up[r] && (&up_before);
        credit_vc_first <= txf_credit_vc[r];
        rtr_in_credit_valid[r] <= credit_valid_first && link_up[r] && link_up_next[r];
        rtr_in_credit_vc[r] <= credit_vc_first;
      end
    end
  end

  // VC QUEUES
  for (genvar n = 0; n < NUM_PORTS; n++) begin : g_queue
    lp_vc_queue u_vc_queue (
      .clk            (core_clk),
      .rst_n          (queue_rst_n[n]),
      .test_mode      (test_mode),
      .rxf_valid      (rxf_valid[n]),
      .rxf_flit       (rxf_flit[n]),
      .rxf_free_valid (rxf_free_valid[n]),
      .rxf_free_vc    (rxf_free_vc[n]),
      .vc_ready       (vc_ready[n]),
      .vc_route       (vc_route[n]),
      .vc_head        (vc_head[n]),
      .vc_tail        (vc_tail[n]),
      .pop            (pop[n]),
      .rd_valid       (rd_valid[n]),
      .rd_flit        (rd_flit[n]),
      .inj_arm        (inj_arm[n]),
      .inj_double     (inj_double),
      .inj_bit_a      (inj_bit_a),
      .inj_bit_b      (inj_bit_b),
      .inj_done       (inj_done[n]),
      .ecc_corrected  (vcq_corrected[n]),
      .ecc_detected   (vcq_detected[n])
    );
  end

  // CROSSBAR
  lp_crossbar u_crossbar (
    .clk          (core_clk),
    .rst_n        (crossbar_rst_n),
    .test_mode    (test_mode),
    .vc_ready     (vc_ready),
    .vc_route     (vc_route),
    .vc_head      (vc_head),
    .vc_tail      (vc_tail),
    .pop          (pop),
    .rd_valid     (rd_valid),
    .rd_flit      (rd_flit),
    .link_up      (link_up),
    .link_up_next (link_up_next),
    .credit_valid (out_credit_valid),
    .credit_vc    (out_credit_vc),
    .out_valid    (rtr_out_valid),
    .out_flit     (rtr_out_flit)
  );

  // RING HEAD AND TOP REGISTERS
  lp_ring_head u_ring_head (
    .ring_clk        (ring_clk),
    .ring_rst_n      (top_ring_rst_n),
    .handshake_rst_n (handshake_rst_n),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .stop_out_valid  (ring_link_valid[0]),
    .stop_out_data   (ring_link_data[0]),
    .loop_in_valid   (ring_link_valid[NUM_PORTS]),
    .loop_in_data    (ring_link_data[NUM_PORTS]),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .core_clk        (core_clk),
    .core_rst_n      (regs_rst_n),
    .access_valid    (access_valid),
    .access_write    (access_write),
    .access_addr     (access_addr),
    .access_wdata    (access_wdata),
    .access_rdata    (access_rdata)
  );

  lp_top_regs u_top_regs (
    .clk           (core_clk),
    .rst_n         (regs_rst_n),
    .access_valid  (access_valid),
    .access_write  (access_write),
    .access_addr   (access_addr),
    .access_wdata  (access_wdata),
    .access_rdata  (access_rdata),
    .link_up       (link_up),
    .vcq_corrected (vcq_corrected),
    .vcq_detected  (vcq_detected),
    .inj_arm       (inj_arm),
    .inj_double    (inj_double),
    .inj_bit_a     (inj_bit_a),
    .inj_bit_b     (inj_bit_b),
    .inj_done      (inj_done)
  );

  // PARTITIONS
  lp_port u_port0 (
    .core_clk         (core_clk),
    .core_rst_n       (port_core_rst_n[0]),
    .ring_clk         (ring_clk),
    .ring_rst_n       (port_ring_rst_n[0]),
    .rx_clk           (p0_rx_clk),
    .rx_rst_n         (p0_rx_rst_n),
    .rx_data          (p0_rx_data),
    .rx_valid         (p0_rx_valid),
    .tx_clk           (p0_tx_clk),
    .tx_rst_n         (p0_tx_rst_n),
    .tx_data          (p0_tx_data),
    .tx_valid         (p0_tx_valid),
    .tx_fclk          (p0_tx_fclk),
    .rxf_valid        (rxf_valid[0]),
    .rxf_flit         (rxf_flit[0]),
    .rxf_free_valid   (rxf_free_valid[0]),
    .rxf_free_vc      (rxf_free_vc[0]),
    .txf_valid        (txf_valid[0]),
    .txf_flit         (txf_flit[0]),
    .txf_ready        (txf_ready[0]),
    .txf_credit_valid (txf_credit_valid[0]),
    .txf_credit_vc    (txf_credit_vc[0]),
    .ring_in_valid    (ring_link_valid[0]),
    .ring_in_data     (ring_link_data[0]),
    .ring_out_valid   (ring_link_valid[1]),
    .ring_out_data    (ring_link_data[1]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[0*PORT_SCAN_CHAINS +: PORT_SCAN_CHAINS]),
    .scan_out         (scan_out[0*PORT_SCAN_CHAINS +: PORT_SCAN_CHAINS])
  );

  lp_port u_port1 (
    .core_clk         (core_clk),
    .core_rst_n       (port_core_rst_n[1]),
    .ring_clk         (ring_clk),
    .ring_rst_n       (port_ring_rst_n[1]),
    .rx_clk           (p1_rx_clk),
    .rx_rst_n         (p1_rx_rst_n),
    .rx_data          (p1_rx_data),
    .rx_valid         (p1_rx_valid),
    .tx_clk           (p1_tx_clk),
    .tx_rst_n         (p1_tx_rst_n),
    .tx_data          (p1_tx_data),
    .tx_valid         (p1_tx_valid),
    .tx_fclk          (p1_tx_fclk),
    .rxf_valid        (rxf_valid[1]),
    .rxf_flit         (rxf_flit[1]),
    .rxf_free_valid   (rxf_free_valid[1]),
    .rxf_free_vc      (rxf_free_vc[1]),
    .txf_valid        (txf_valid[1]),
    .txf_flit         (txf_flit[1]),
    .txf_ready        (txf_ready[1]),
    .txf_credit_valid (txf_credit_valid[1]),
    .txf_credit_vc    (txf_credit_vc[1]),
    .ring_in_valid    (ring_link_valid[1]),
    .ring_in_data     (ring_link_data[1]),
    .ring_out_valid   (ring_link_valid[2]),
    .ring_out_data    (ring_link_data[2]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[1*PORT_SCAN_CHAINS +: PORT_SCAN_CHAINS]),
    .scan_out         (scan_out[1*PORT_SCAN_CHAINS +: PORT_SCAN_CHAINS])
  );

  lp_port u_port2 (
    .core_clk         (core_clk),
    .core_rst_n       (port_core_rst_n[2]),
    .ring_clk         (ring_clk),
    .ring_rst_n       (port_ring_rst_n[2]),
    .rx_clk           (p2_rx_clk),
    .rx_rst_n         (p2_rx_rst_n),
    .rx_data          (p2_rx_data),
    .rx_valid         (p2_rx_valid),
    .tx_clk           (p2_tx_clk),
    .tx_rst_n         (p2_tx_rst_n),
    .tx_data          (p2_tx_data),
    .tx_valid         (p2_tx_valid),
    .tx_fclk          (p2_tx_fclk),
    .rxf_valid        (rxf_valid[2]),
    .rxf_flit         (rxf_flit[2]),
    .rxf_free_valid   (rxf_free_valid[2]),
    .rxf_free_vc      (rxf_free_vc[2]),
    .txf_valid        (txf_valid[2]),
    .txf_flit         (txf_flit[2]),
    .txf_ready        (txf_ready[2]),
    .txf_credit_valid (txf_credit_valid[2]),
    .txf_credit_vc    (txf_credit_vc[2]),
    .ring_in_valid    (ring_link_valid[2]),
    .ring_in_data     (ring_link_data[2]),
    .ring_out_valid   (ring_link_valid[3]),
    .ring_out_data    (ring_link_data[3]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[2*PORT_SCAN_CHAINS +: PORT_SCAN_CHAINS]),
    .scan_out         (scan_out[2*PORT_SCAN_CHAINS +: PORT_SCAN_CHAINS])
  );

  lp_port u_port3 (
    .core_clk         (core_clk),
    .core_rst_n       (port_core_rst_n[3]),
    .ring_clk         (ring_clk),
    .ring_rst_n       (port_ring_rst_n[3]),
    .rx_clk           (p3_rx_clk),
    .rx_rst_n         (p3_rx_rst_n),
    .rx_data          (p3_rx_data),
    .rx_valid         (p3_rx_valid),
    .tx_clk           (p3_tx_clk),
    .tx_rst_n         (p3_tx_rst_n),
    .tx_data          (p3_tx_data),
    .tx_valid         (p3_tx_valid),
    .tx_fclk          (p3_tx_fclk),
    .rxf_valid        (rxf_valid[3]),
    .rxf_flit         (rxf_flit[3]),
    .rxf_free_valid   (rxf_free_valid[3]),
    .rxf_free_vc      (rxf_free_vc[3]),
    .txf_valid        (txf_valid[3]),
    .txf_flit         (txf_flit[3]),
    .txf_ready        (txf_ready[3]),
    .txf_credit_valid (txf_credit_valid[3]),
    .txf_credit_vc    (txf_credit_vc[3]),
    .ring_in_valid    (ring_link_valid[3]),
    .ring_in_data     (ring_link_data[3]),
    .ring_out_valid   (ring_link_valid[4]),
    .ring_out_data    (ring_link_data[4]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[3*PORT_SCAN_CHAINS +: PORT_SCAN_CHAINS]),
    .scan_out         (scan_out[3*PORT_SCAN_CHAINS +: PORT_SCAN_CHAINS])
  );

  // The top's own chains are stitched after placement, so their outputs are tied low here.
  assign scan_out[SCAN_CHAINS-1:NUM_PORTS*PORT_SCAN_CHAINS] = '0;

endmodule
