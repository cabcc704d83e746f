// Receive queue of one port: per-VC linked lists over a shared pool of SRAM entries.
module lp_vc_queue
  import lp_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,

  // PARTITION SIDE
  input  logic                   rxf_valid,
  input  logic [FLIT_W-1:0]      rxf_flit,
  output logic                   rxf_free_valid,
  output logic [VC_W-1:0]        rxf_free_vc,

  // ALLOCATOR SIDE
  output logic [NUM_VC-1:0]      vc_ready,
  output logic [NUM_VC-1:0][1:0] vc_route,
  output logic [NUM_VC-1:0]      vc_head,
  output logic [NUM_VC-1:0]      vc_tail,
  input  logic [NUM_VC-1:0]      pop,          // stage 0 grant, at most one bit set

  // READ DATA, STAGE 3
  output logic                   rd_valid,
  output logic [FLIT_W-1:0]      rd_flit,

  // ERROR INJECTION AND EVENTS
  input  logic                   inj_arm,
  input  logic                   inj_double,
  input  logic [7:0]             inj_bit_a,
  input  logic [7:0]             inj_bit_b,
  output logic                   inj_done,
  output logic                   ecc_corrected,
  output logic                   ecc_detected
);

  localparam int INDEX_W = $clog2(VCQ_DEPTH);
  localparam int LEVEL_W = INDEX_W + 1;
  localparam int GROUP = 8;
  localparam int GROUPS = VCQ_DEPTH / GROUP;
  localparam int GROUP_W = $clog2(GROUPS);
  localparam int MEMBER_W = $clog2(GROUP);

  typedef struct packed {
    logic [1:0] route;
    logic       head;
    logic       tail;
  } entry_info_t;

  // INPUT REGISTER
  logic                  in_valid;
  logic [FLIT_W-1:0]     in_flit;
  logic                  in_gclk;
  logic [VC_W-1:0]       in_vc;
  logic                  in_vc_ok;
  entry_info_t           in_info;
  logic                  write;
  logic [NUM_VC-1:0]     append;

  // FREE ENTRIES
  logic [VCQ_DEPTH-1:0]  free_map;     // free entries other than the spare
  logic                  spare_valid;
  logic [INDEX_W-1:0]    spare_index;  // entry that the next write takes
  logic                  take_spare;
  logic [GROUPS-1:0]     group_any;
  logic [GROUPS-1:0]     group_pick;
  logic [GROUP-1:0]      member_bits;
  logic [GROUP-1:0]      member_pick;
  logic [GROUP_W-1:0]    group_index;
  logic [MEMBER_W-1:0]   member_index;
  logic                  pick_valid;
  logic [VCQ_DEPTH-1:0]  pick_onehot;
  logic [VCQ_DEPTH-1:0]  release_onehot;

  // LISTS
  logic [NUM_VC-1:0][LEVEL_W-1:0] level;        // counts last cycle's pop one cycle late
  logic [NUM_VC-1:0]              ready;
  logic [NUM_VC-1:0]              level_ge2;
  logic [NUM_VC-1:0][INDEX_W-1:0] first_index;
  logic [NUM_VC-1:0][INDEX_W-1:0] second_index;
  logic [NUM_VC-1:0][INDEX_W-1:0] tail_index;
  entry_info_t [NUM_VC-1:0]       first_info;
  entry_info_t [NUM_VC-1:0]       second_info;
  logic [NUM_VC-1:0]              refill_vc;   // VC popped in the previous cycle
  logic [INDEX_W-1:0]             refill_from;
  logic [INDEX_W-1:0]             refill_index;
  entry_info_t                    refill_info;
  logic [NUM_VC-1:0][INDEX_W-1:0] next_second_index;
  entry_info_t [NUM_VC-1:0]       next_second_info;

  // LINKS
  logic [VCQ_DEPTH-1:0][INDEX_W-1:0] link_index;
  entry_info_t [VCQ_DEPTH-1:0]       link_info;
  logic                              link_write;
  logic [INDEX_W-1:0]                link_target;

  // READ PIPELINE
  logic                  read_valid;
  logic [INDEX_W-1:0]    read_index;
  logic [VC_W-1:0]       read_vc;
  logic                  release_valid;
  logic [INDEX_W-1:0]    release_index;
  logic [VC_W-1:0]       release_vc;
  logic [INDEX_W-1:0]    pop_index;
  logic [VC_W-1:0]       pop_vc;

  // INPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= rxf_valid;
    end
  end

  lp_clock_gate u_in_gate (
    .clk         (clk),
    .enable      (rxf_valid),
    .test_enable (test_mode),
    .gclk        (in_gclk)
  );

  always_ff @(posedge in_gclk) begin
    in_flit <= rxf_flit;
  end

  assign in_vc = in_flit[F_VC_LO +: VC_W];
  assign in_vc_ok = in_vc < VC_W'(NUM_VC);
  assign in_info.route = in_flit[F_ROUTE_LO +: 2];
  assign in_info.head = in_flit[F_HEAD];
  assign in_info.tail = in_flit[F_TAIL];
  assign write = in_valid && in_vc_ok && spare_valid;

  always_comb begin
    for (int v = 0; v < NUM_VC; v++) begin
      append[v] = write && (in_vc == VC_W'(v));
    end
  end

  // FREE ENTRY PICK
  always_comb begin
    logic seen;
    for (int g = 0; g < GROUPS; g++) begin
      group_any[g] = |free_map[g*GROUP +: GROUP];
    end

    seen = 1'b0;
    for (int g = 0; g < GROUPS; g++) begin
      group_pick[g] = group_any[g] && !seen;
      seen = seen || group_any[g];
    end
    pick_valid = seen;

    member_bits = '0;
    group_index = '0;
    for (int g = 0; g < GROUPS; g++) begin
      if (group_pick[g]) begin
        member_bits = member_bits | free_map[g*GROUP +: GROUP];
        group_index = group_index | GROUP_W'(g);
      end
    end

    seen = 1'b0;
    member_index = '0;
    for (int m = 0; m < GROUP; m++) begin
      member_pick[m] = member_bits[m] && !seen;
      seen = seen || member_bits[m];
      if (member_pick[m]) begin
        member_index = member_index | MEMBER_W'(m);
      end
    end

    for (int g = 0; g < GROUPS; g++) begin
      for (int m = 0; m < GROUP; m++) begin
        pick_onehot[g*GROUP + m] = group_pick[g] && member_pick[m];
      end
    end
  end

  assign take_spare = write || !spare_valid;

  always_comb begin
    release_onehot = '0;
    release_onehot[release_index] = release_valid;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_map <= '1;
      spare_valid <= 1'b0;
      spare_index <= '0;
    end else begin
      if (take_spare) begin
        free_map <= (free_map & ~pick_onehot) | release_onehot;
        spare_valid <= pick_valid;
        spare_index <= {group_index, member_index};
      end else begin
        free_map <= free_map | release_onehot;
      end
    end
  end

  // LINK STORAGE
  // One clock gate per entry replaces an enable mux on each of its eleven flops.
  always_comb begin
    link_target = tail_index[0];
    link_write = write && ready[0] && (in_vc == '0);
    for (int v = 1; v < NUM_VC; v++) begin
      if (in_vc == VC_W'(v)) begin
        link_target = tail_index[v];
        link_write = write && ready[v];
      end
    end
  end

  for (genvar e = 0; e < VCQ_DEPTH; e++) begin : g_link
    logic               link_gclk;
    logic [INDEX_W-1:0] next_index;
    entry_info_t        next_info;

    lp_clock_gate u_link_gate (
      .clk         (clk),
      .enable      (link_write && (link_target == INDEX_W'(e))),
      .test_enable (test_mode),
      .gclk        (link_gclk)
    );

    always_ff @(posedge link_gclk) begin
      next_index <= spare_index;
      next_info <= in_info;
    end

    assign link_index[e] = next_index;
    assign link_info[e] = next_info;
  end

  // REFILL OF A POPPED LIST
  // The second entry of the VC popped last cycle is read from the links here, one VC
  // per cycle, instead of looking ahead in every list at once.
  always_comb begin
    refill_from = '0;
    for (int v = 0; v < NUM_VC; v++) begin
      if (refill_vc[v]) begin
        refill_from = refill_from | first_index[v];
      end
    end
  end

  assign refill_index = link_index[refill_from];
  assign refill_info = link_info[refill_from];

  always_comb begin
    for (int v = 0; v < NUM_VC; v++) begin
      level_ge2[v] = level[v] >= (refill_vc[v] ? LEVEL_W'(3) : LEVEL_W'(2));
      next_second_index[v] = refill_vc[v] ? refill_index : second_index[v];
      next_second_info[v] = refill_vc[v] ? refill_info : second_info[v];
    end
  end

  // LIST UPDATE
  for (genvar v = 0; v < NUM_VC; v++) begin : g_list
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        level[v] <= '0;
        ready[v] <= 1'b0;
        refill_vc[v] <= 1'b0;
      end else begin
        level[v] <= level[v] + LEVEL_W'(append[v]) - LEVEL_W'(refill_vc[v]);
        ready[v] <= append[v] || (pop[v] ? level_ge2[v] : ready[v]);
        refill_vc[v] <= pop[v];
      end
    end

    always_ff @(posedge clk) begin
      if (pop[v]) begin
        if (level_ge2[v]) begin
          first_index[v] <= next_second_index[v];
          first_info[v] <= next_second_info[v];
        end else if (append[v]) begin
          first_index[v] <= spare_index;
          first_info[v] <= in_info;
        end
      end else if (!ready[v] && append[v]) begin
        first_index[v] <= spare_index;
        first_info[v] <= in_info;
      end

      // A pop leaves the second entry stale. The refill corrects it in the next cycle.
      if (!pop[v]) begin
        if (level_ge2[v]) begin
          second_index[v] <= next_second_index[v];
          second_info[v] <= next_second_info[v];
        end else if (ready[v] && append[v]) begin
          second_index[v] <= spare_index;
          second_info[v] <= in_info;
        end
      end

      if (append[v]) begin
        tail_index[v] <= spare_index;
      end
    end

    assign vc_route[v] = first_info[v].route;
    assign vc_head[v] = first_info[v].head;
    assign vc_tail[v] = first_info[v].tail;
  end

  assign vc_ready = ready;

  // STAGE 0 READ REGISTER
  entry_info_t pop_info;

  always_comb begin
    pop_index = '0;
    pop_vc = '0;
    pop_info = '0;
    for (int v = 0; v < NUM_VC; v++) begin
      if (pop[v]) begin
        pop_index = pop_index | first_index[v];
        pop_vc = pop_vc | VC_W'(v);
        pop_info = pop_info | first_info[v];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_index <= '0;
      read_vc <= '0;
      release_valid <= 1'b0;
      release_index <= '0;
      release_vc <= '0;
      rxf_free_valid <= 1'b0;
      rxf_free_vc <= '0;
    end else begin
      read_valid <= |pop;
      read_index <= pop_index;
      read_vc <= pop_vc;
      release_valid <= read_valid;
      release_index <= read_index;
      release_vc <= read_vc;
      rxf_free_valid <= release_valid;
      rxf_free_vc <= release_vc;
    end
  end

  // SIDEBAND BESIDE THE READ
  // Head, tail, VC and route of the flit sent to the router come from the
  // side flops that the allocator used, not from the SRAM, so that a double
  // error can only poison the flit and never change its packet framing.
  entry_info_t [3:0]             read_info;
  logic        [3:0][VC_W-1:0]   read_vc_line;
  logic        [FLIT_W-1:0]      ram_flit;

  always_ff @(posedge clk) begin
    read_info[0] <= pop_info;
    read_vc_line[0] <= pop_vc;
    read_info[1] <= read_info[0];
    read_vc_line[1] <= read_vc_line[0];
    read_info[2] <= read_info[1];
    read_vc_line[2] <= read_vc_line[1];
    read_info[3] <= read_info[2];
    read_vc_line[3] <= read_vc_line[2];
  end

  always_comb begin
    rd_flit = ram_flit;
    rd_flit[F_HEAD] = read_info[3].head;
    rd_flit[F_TAIL] = read_info[3].tail;
    rd_flit[F_VC_LO +: VC_W] = read_vc_line[3];
    rd_flit[F_ROUTE_LO +: 2] = read_info[3].route;
  end

  // STORAGE
  lp_vcq_ram u_ram (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .wr_valid      (write),
    .wr_index      (spare_index),
    .wr_flit       (in_flit),
    .rd_valid      (read_valid),
    .rd_index      (read_index),
    .out_valid     (rd_valid),
    .out_flit      (ram_flit),
    .inj_arm       (inj_arm),
    .inj_double    (inj_double),
    .inj_bit_a     (inj_bit_a),
    .inj_bit_b     (inj_bit_b),
    .inj_done      (inj_done),
    .ecc_corrected (ecc_corrected),
    .ecc_detected  (ecc_detected)
  );

  // CHECKS
  a_no_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    in_valid |-> spare_valid);

  a_vc_in_range: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    in_valid |-> in_vc_ok);

  a_single_pop: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    $onehot0(pop));

  a_pop_ready: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (pop & ~ready) == '0);

endmodule
