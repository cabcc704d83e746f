// Self-checking top-level testbench of Dione-LP.
`timescale 1ns/1ps

module dione_lp_tb;
  import lp_pkg::*;
  import dione_tb_pkg::*;

  localparam real RING_PERIOD = 5.0;
  localparam real WATCHDOG_NS = 60000.0;
  localparam real SATURATION_WATCHDOG_NS = 140000.0;   // counter_saturation streams for 108 us
  localparam int SETTLE_LIMIT = 6000;

  // CLOCKS
  real core_period = 0.941;
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [PORTS-1:0] rx_clk = '0;
  logic [PORTS-1:0] tx_clk = '0;
  longint core_cycle;

  // The halves are rounded to the 1 ps step apart, so that the period stays exact.
  initial begin
    real high;
    void'($value$plusargs("period_ns=%f", core_period));
    high = $floor(core_period * 500.0) / 1000.0;
    forever begin
      #(core_period - high) core_clk = 1'b1;
      #(high) core_clk = 1'b0;
    end
  end

  initial forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;

  // The eight PHY clocks take eight phases a quarter period apart per side, so rx ports 0 and 2
  // share edge times, as do 1 and 3 and the tx pairs. Every distinct edge time costs a full
  // evaluation of the design's gated clocks in Verilator, so the phases share a grid.
  for (genvar n = 0; n < PORTS; n++) begin : g_phy_clock
    initial begin
      #(0.02 + LINK_PERIOD / 4.0 * n);
      forever #(LINK_PERIOD / 2.0) rx_clk[n] = ~rx_clk[n];
    end
    initial begin
      #(0.18 + LINK_PERIOD / 4.0 * n);
      forever #(LINK_PERIOD / 2.0) tx_clk[n] = ~tx_clk[n];
    end
  end

  always @(posedge core_clk) core_cycle++;

  // RESETS AND TEST PINS
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic [PORTS-1:0] rx_rst_n = '0;
  logic [PORTS-1:0] tx_rst_n = '0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  // UNIT PINS
  logic ring_in_valid;
  logic [RING_W-1:0] ring_in_data;
  logic ring_out_valid;
  logic [RING_W-1:0] ring_out_data;
  logic [WORD_W-1:0] rx_data [PORTS];
  logic [3:0] rx_valid [PORTS];
  logic [WORD_W-1:0] tx_data [PORTS];
  logic [3:0] tx_valid [PORTS];
  logic [3:0] tx_fclk [PORTS];
  logic [PORTS-1:0] rtr_out_valid;
  logic [FLIT_W-1:0] rtr_out_flit [PORTS];
  logic [PORTS-1:0] rtr_out_credit_valid;
  logic [VC_W-1:0] rtr_out_credit_vc [PORTS];
  logic [PORTS-1:0] rtr_in_valid;
  logic [FLIT_W-1:0] rtr_in_flit [PORTS];
  logic [PORTS-1:0] rtr_in_credit_valid;
  logic [VC_W-1:0] rtr_in_credit_vc [PORTS];
  logic [PORTS-1:0] rtr_ready_in;
  logic [PORTS-1:0] rtr_ready_out;

  dione_lp dut (
    .core_clk              (core_clk),
    .core_rst_n            (core_rst_n),
    .ring_clk              (ring_clk),
    .ring_rst_n            (ring_rst_n),
    .ring_in_valid         (ring_in_valid),
    .ring_in_data          (ring_in_data),
    .ring_out_valid        (ring_out_valid),
    .ring_out_data         (ring_out_data),
    .p0_rx_clk             (rx_clk[0]),
    .p0_rx_rst_n           (rx_rst_n[0]),
    .p0_rx_data            (rx_data[0]),
    .p0_rx_valid           (rx_valid[0]),
    .p0_tx_clk             (tx_clk[0]),
    .p0_tx_rst_n           (tx_rst_n[0]),
    .p0_tx_data            (tx_data[0]),
    .p0_tx_valid           (tx_valid[0]),
    .p0_tx_fclk            (tx_fclk[0]),
    .p1_rx_clk             (rx_clk[1]),
    .p1_rx_rst_n           (rx_rst_n[1]),
    .p1_rx_data            (rx_data[1]),
    .p1_rx_valid           (rx_valid[1]),
    .p1_tx_clk             (tx_clk[1]),
    .p1_tx_rst_n           (tx_rst_n[1]),
    .p1_tx_data            (tx_data[1]),
    .p1_tx_valid           (tx_valid[1]),
    .p1_tx_fclk            (tx_fclk[1]),
    .p2_rx_clk             (rx_clk[2]),
    .p2_rx_rst_n           (rx_rst_n[2]),
    .p2_rx_data            (rx_data[2]),
    .p2_rx_valid           (rx_valid[2]),
    .p2_tx_clk             (tx_clk[2]),
    .p2_tx_rst_n           (tx_rst_n[2]),
    .p2_tx_data            (tx_data[2]),
    .p2_tx_valid           (tx_valid[2]),
    .p2_tx_fclk            (tx_fclk[2]),
    .p3_rx_clk             (rx_clk[3]),
    .p3_rx_rst_n           (rx_rst_n[3]),
    .p3_rx_data            (rx_data[3]),
    .p3_rx_valid           (rx_valid[3]),
    .p3_tx_clk             (tx_clk[3]),
    .p3_tx_rst_n           (tx_rst_n[3]),
    .p3_tx_data            (tx_data[3]),
    .p3_tx_valid           (tx_valid[3]),
    .p3_tx_fclk            (tx_fclk[3]),
    .rtr0_out_valid        (rtr_out_valid[0]),
    .rtr0_out_flit         (rtr_out_flit[0]),
    .rtr0_out_credit_valid (rtr_out_credit_valid[0]),
    .rtr0_out_credit_vc    (rtr_out_credit_vc[0]),
    .rtr0_in_valid         (rtr_in_valid[0]),
    .rtr0_in_flit          (rtr_in_flit[0]),
    .rtr0_in_credit_valid  (rtr_in_credit_valid[0]),
    .rtr0_in_credit_vc     (rtr_in_credit_vc[0]),
    .rtr0_ready_in         (rtr_ready_in[0]),
    .rtr0_ready_out        (rtr_ready_out[0]),
    .rtr1_out_valid        (rtr_out_valid[1]),
    .rtr1_out_flit         (rtr_out_flit[1]),
    .rtr1_out_credit_valid (rtr_out_credit_valid[1]),
    .rtr1_out_credit_vc    (rtr_out_credit_vc[1]),
    .rtr1_in_valid         (rtr_in_valid[1]),
    .rtr1_in_flit          (rtr_in_flit[1]),
    .rtr1_in_credit_valid  (rtr_in_credit_valid[1]),
    .rtr1_in_credit_vc     (rtr_in_credit_vc[1]),
    .rtr1_ready_in         (rtr_ready_in[1]),
    .rtr1_ready_out        (rtr_ready_out[1]),
    .rtr2_out_valid        (rtr_out_valid[2]),
    .rtr2_out_flit         (rtr_out_flit[2]),
    .rtr2_out_credit_valid (rtr_out_credit_valid[2]),
    .rtr2_out_credit_vc    (rtr_out_credit_vc[2]),
    .rtr2_in_valid         (rtr_in_valid[2]),
    .rtr2_in_flit          (rtr_in_flit[2]),
    .rtr2_in_credit_valid  (rtr_in_credit_valid[2]),
    .rtr2_in_credit_vc     (rtr_in_credit_vc[2]),
    .rtr2_ready_in         (rtr_ready_in[2]),
    .rtr2_ready_out        (rtr_ready_out[2]),
    .rtr3_out_valid        (rtr_out_valid[3]),
    .rtr3_out_flit         (rtr_out_flit[3]),
    .rtr3_out_credit_valid (rtr_out_credit_valid[3]),
    .rtr3_out_credit_vc    (rtr_out_credit_vc[3]),
    .rtr3_in_valid         (rtr_in_valid[3]),
    .rtr3_in_flit          (rtr_in_flit[3]),
    .rtr3_in_credit_valid  (rtr_in_credit_valid[3]),
    .rtr3_in_credit_vc     (rtr_in_credit_vc[3]),
    .rtr3_ready_in         (rtr_ready_in[3]),
    .rtr3_ready_out        (rtr_ready_out[3]),
    .scan_en               (scan_en),
    .test_mode             (test_mode),
    .scan_in               (scan_in),
    .scan_out              (scan_out)
  );

  // LANE PROBE
  // A port's lanes can be held quiet, or made to carry thirteen training words in place of the
  // channel's words: three blocks from an even one and the index 0 word of the block after them.
  logic [PORTS-1:0] lanes_quiet = '0;
  logic [PORTS-1:0] lanes_probe = '0;
  logic [3:0] lanes_dropped [PORTS] = '{default: '0};   // lanes whose valid is held low
  realtime rx_rise [PORTS];
  word_t channel_word [PORTS];
  logic [3:0] channel_lanes [PORTS];
  bit frame_closed [PORTS];      // the channel's last word closed a frame with a good CRC
  int probe_core_edges [PORTS];
  int probe_rx_edge [PORTS];
  bit probe_start [PORTS];
  int probe_step [PORTS];
  localparam int PROBE_WORDS = 13;
  word_t probe_words [PROBE_WORDS];

  initial
    for (int step = 0; step < PROBE_WORDS; step++)
      probe_words[step] = make_training_word(step % 4, (step / 4) % 2 == 1, '0);

  // UNIT TO UNIT
  // A port's lanes can take the transmit words of port n^1 through the port's own channel, in
  // place of its partner's words. A router model can be made blind to the flits of its output,
  // which a run then takes itself and answers with spare credits between the model's own.
  logic [PORTS-1:0] link_loop = '0;
  logic [PORTS-1:0] router_blind = '0;
  logic [PORTS-1:0] model_credit_valid;
  logic [VC_W-1:0] model_credit_vc [PORTS];
  logic [PORTS-1:0] spare_credit_valid = '0;
  logic [VC_W-1:0] spare_credit_vc [PORTS] = '{default: '0};

  // MODELS
  for (genvar n = 0; n < PORTS; n++) begin : g_port
    logic [WORD_W-1:0] partner_data;
    logic [3:0] partner_valid;
    logic [WORD_W-1:0] channel_data;
    logic [3:0] channel_valid;
    logic [WORD_W-1:0] return_data;
    logic [3:0] return_valid;

    assign rx_data[n] = lanes_probe[n] ? probe_words[probe_step[n]] : channel_data;
    assign rx_valid[n] = lanes_probe[n] ? 4'hF : lanes_quiet[n] ? 4'h0 : channel_valid & ~lanes_dropped[n];

    word_t recent [5];

    // The rx edges count from the first that follows the given number of core edges (5 after a
    // core reset, none after an rx reset), and the pins hold the probe words from the chosen rx
    // edge on.
    always @(posedge probe_start[n]) begin
      realtime next_rise;
      repeat (probe_core_edges[n]) @(posedge core_clk);
      next_rise = rx_rise[n] + LINK_PERIOD;
      if (rx_rise[n] == $realtime || (next_rise - $realtime < 0.0005 && $realtime - next_rise < 0.0005))
        fail($sformatf("port %0d: an rx edge meets the core edge that starts the count", n));
      if (probe_rx_edge[n] > 1) begin
        repeat (probe_rx_edge[n] - 1) @(posedge rx_clk[n]);
        #(LINK_PERIOD / 2.0);
      end
      for (int step = 0; step < PROBE_WORDS; step++) begin
        probe_step[n] = step;
        lanes_probe[n] = 1'b1;
        @(posedge rx_clk[n]);
        #(LINK_PERIOD / 2.0);
      end
      lanes_probe[n] = 1'b0;
      probe_start[n] = 1'b0;
    end

    always @(posedge rx_clk[n]) begin
      rx_rise[n] = $realtime;
      if (channel_valid == 4'hF) begin
        for (int i = 0; i < 4; i++) recent[i] = recent[i+1];
        recent[4] = channel_data;
        frame_closed[n] = !training_word(channel_data)
                          && frame_crc(recent[0], recent[1], recent[2], recent[3], recent[4]) == recent[4][31:0];
      end
    end

    always @(channel_data or channel_valid) begin
      channel_word[n] = channel_data;
      channel_lanes[n] = channel_valid;
    end

    link_partner #(.PORT(n)) partner (
      .send_clk      (rx_clk[n]),
      .send_data     (partner_data),
      .send_valid    (partner_valid),
      .receive_clk   (tx_fclk[n][0]),
      .receive_data  (return_data),
      .receive_valid (return_valid)
    );

    phy_channel #(.PORT(n), .DIRECTION(TO_UNIT)) to_unit (
      .clk       (rx_clk[n]),
      .in_data   (link_loop[n] ? tx_data[n ^ 1] : partner_data),
      .in_valid  (link_loop[n] ? tx_valid[n ^ 1] : partner_valid),
      .out_data  (channel_data),
      .out_valid (channel_valid)
    );

    phy_channel #(.PORT(n), .DIRECTION(FROM_UNIT)) from_unit (
      .clk       (tx_fclk[n][0]),
      .in_data   (tx_data[n]),
      .in_valid  (tx_valid[n]),
      .out_data  (return_data),
      .out_valid (return_valid)
    );

    port_monitor #(.PORT(n)) monitor (
      .core_clk   (core_clk),
      .tx_clk     (tx_clk[n]),
      .tx_rst_n   (tx_rst_n[n]),
      .core_rst_n (core_rst_n),
      .tx_data    (tx_data[n]),
      .tx_valid   (tx_valid[n]),
      .tx_fclk    (tx_fclk[n])
    );

    assign rtr_out_credit_valid[n] = model_credit_valid[n] | spare_credit_valid[n];
    assign rtr_out_credit_vc[n] = model_credit_valid[n] ? model_credit_vc[n] : spare_credit_vc[n];

    router_model #(.PORT(n)) router (
      .clk                  (core_clk),
      .core_rst_n           (core_rst_n),
      .send_valid           (rtr_in_valid[n]),
      .send_flit            (rtr_in_flit[n]),
      .send_credit_valid    (rtr_in_credit_valid[n]),
      .send_credit_vc       (rtr_in_credit_vc[n]),
      .receive_valid        (rtr_out_valid[n] & ~router_blind[n]),
      .receive_flit         (rtr_out_flit[n]),
      .receive_credit_valid (model_credit_valid[n]),
      .receive_credit_vc    (model_credit_vc[n]),
      .ready                (rtr_ready_in[n]),
      .unit_ready           (rtr_ready_out[n])
    );
  end

  ring_master ring (
    .clk       (ring_clk),
    .in_valid  (ring_in_valid),
    .in_data   (ring_in_data),
    .out_valid (ring_out_valid),
    .out_data  (ring_out_data)
  );

  // LINK EVENTS AT THE PINS
  // Times are kept from the last call of mark_link for the port. A frame word is any valid word
  // that is not a training word, so the first one after the mark shows that its sender went up.
  realtime link_mark [PORTS];
  realtime unit_frame_at [PORTS];        // first frame word at the unit's tx pins
  realtime partner_frame_at [PORTS];     // first frame word at the unit's rx pins
  realtime unit_aligned_at [PORTS];      // end of the first unit block with rx_aligned set
  int unaligned_blocks [PORTS];          // unit blocks in a row with rx_aligned clear
  int unaligned_peak [PORTS];
  int aligned_lost [PORTS];              // unit blocks with rx_aligned clear after one with it set
  realtime echo_pair_at [PORTS];         // end of the second partner block in a row echoing the unit's epoch
  bit unit_epoch [PORTS];                // of the unit's last block with core_reset set
  int echo_blocks_in [PORTS];

  function automatic void mark_link(int port);
    link_mark[port] = $realtime;
    unit_frame_at[port] = 0.0;
    partner_frame_at[port] = 0.0;
    unit_aligned_at[port] = 0.0;
    unaligned_blocks[port] = 0;
    unaligned_peak[port] = 0;
    aligned_lost[port] = 0;
    echo_pair_at[port] = 0.0;
    echo_blocks_in[port] = 0;
  endfunction

  for (genvar n = 0; n < PORTS; n++) begin : g_link_events
    bit block_aligned;
    bit echo_seen;

    // The from_unit channel samples the pins on this edge too.
    always @(posedge tx_fclk[n][0]) begin
      if (tx_valid[n] === 4'hF && training_word(tx_data[n])) begin
        if (tx_data[n][19:18] == 2'd0) block_aligned = tx_data[n][TP_RX_ALIGNED];
        if (tx_data[n][19:18] == 2'd0 && tx_data[n][TP_CORE_RESET]) unit_epoch[n] = tx_data[n][BLOCK_EPOCH];
        if (tx_data[n][19:18] == 2'd3) begin
          if (block_aligned) begin
            if (unit_aligned_at[n] == 0.0) unit_aligned_at[n] = $realtime;
            unaligned_blocks[n] = 0;
          end else begin
            unaligned_blocks[n]++;
            if (unit_aligned_at[n] != 0.0) aligned_lost[n]++;
            if (unaligned_blocks[n] > unaligned_peak[n]) unaligned_peak[n] = unaligned_blocks[n];
          end
        end
      end else if (tx_valid[n] === 4'hF && unit_frame_at[n] == 0.0) begin
        unit_frame_at[n] = $realtime;
      end
    end

    always @(posedge rx_clk[n]) begin
      if (rx_valid[n] == 4'hF && !training_word(rx_data[n]) && partner_frame_at[n] == 0.0)
        partner_frame_at[n] = $realtime;
      if (rx_valid[n] == 4'hF && training_word(rx_data[n])) begin
        if (rx_data[n][19:18] == 2'd0)
          echo_seen = rx_data[n][TP_RESET_SEEN] && rx_data[n][BLOCK_ECHO] == unit_epoch[n];
        if (rx_data[n][19:18] == 2'd3) begin
          echo_blocks_in[n] = echo_seen ? echo_blocks_in[n] + 1 : 0;
          if (echo_blocks_in[n] == 2 && echo_pair_at[n] == 0.0) echo_pair_at[n] = $realtime;
        end
      end
    end
  end

  // NOTHING LEAVES THE CORE WHILE IT IS IN RESET
  int core_reset_cycles;

  always @(posedge core_clk) begin
    core_reset_cycles = core_rst_n === 1'b1 ? 0 : core_reset_cycles + 1;
    if (core_reset_cycles > 4)
      for (int r = 0; r < PORTS; r++)
        if (rtr_ready_out[r] !== 1'b0 || rtr_out_valid[r] !== 1'b0 || rtr_in_credit_valid[r] !== 1'b0)
          fail($sformatf("router port %0d active while the core is in reset", r));
    if (outputs_checked && core_rst_n === 1'b1 && $isunknown({rtr_ready_out, rtr_out_valid, rtr_in_credit_valid}))
      fail("router side control outputs unknown");
  end

  // REGISTERS
  localparam int REG_ID = 8'h00;
  localparam int REG_CONTROL = 8'h01;
  localparam int REG_STATUS = 8'h02;
  localparam int REG_ECC_INJECT = 8'h03;
  localparam int REG_ECC_CORRECTED = 8'h04;
  localparam int REG_ECC_DETECTED = 8'h05;
  localparam int REG_CRC_ERRORS = 8'h06;
  localparam int REG_SEQ_ERRORS = 8'h07;
  localparam int REG_REPLAYS = 8'h08;
  localparam int REG_TIMER_REPLAYS = 8'h09;
  localparam int REG_FRAMES_LOST = 8'h0A;
  localparam int REG_FLITS_TX = 8'h0B;
  localparam int REG_FLITS_RX = 8'h0C;
  localparam int TOP_REG_ID = 8'h00;
  localparam int TOP_REG_ECC_INJECT = 8'h01;
  localparam int TOP_REG_VCQ_CORRECTED = 8'h04;
  localparam int TOP_REG_VCQ_DETECTED = 8'h08;
  localparam int TOP_REG_STATUS = 8'h0C;

  function automatic logic [31:0] saturated(int count);
    return count > 16'hFFFF ? 32'h0000_FFFF : count;
  endfunction

  task automatic read_port(int port, int address, output logic [31:0] value);
    ring.read(port + 1, address, value);
  endtask

  task automatic write_port(int port, int address, logic [31:0] value);
    ring.write(port + 1, address, value);
  endtask

  task automatic expect_port(int port, int address, logic [31:0] wanted, string name);
    logic [31:0] value;
    read_port(port, address, value);
    if (value !== wanted) fail($sformatf("port %0d %s reads %0d, expected %0d", port, name, value, wanted));
  endtask

  task automatic expect_port_range(int port, int address, int low, int high, string name);
    logic [31:0] value;
    read_port(port, address, value);
    if (int'(value) < low || int'(value) > high)
      fail($sformatf("port %0d %s reads %0d, expected %0d to %0d", port, name, value, low, high));
  endtask

  task automatic expect_top(int address, logic [31:0] wanted, string name);
    logic [31:0] value;
    ring.read(0, address, value);
    if (value !== wanted) fail($sformatf("top %s reads %h, expected %h", name, value, wanted));
  endtask

  // SETTINGS
  function automatic void default_settings();
    for (int p = 0; p < PORTS; p++) begin
      partner_cfg[p].traffic = 0;
      partner_cfg[p].vc_mask = (1 << NUM_VC) - 1;
      partner_cfg[p].route_mask = 4'hF;
      partner_cfg[p].length_min = 1;
      partner_cfg[p].length_max = 4;
      partner_cfg[p].free_delay = 8.0;
      partner_cfg[p].free_stall = 0;
      partner_cfg[p].ack_freeze = 0;
      partner_cfg[p].replay_timeout = 600;
      partner_cfg[p].gap_percent = 0;
      partner_cfg[p].hold_reset = 0;
      partner_cfg[p].silent = 0;
      partner_cfg[p].block_fault = 0;
      partner_cfg[p].budget = -1;
      partner_cfg[p].retrain = 0;
      partner_cfg[p].replay_check = 1;
      partner_cfg[p].ack_step = 0;
      partner_cfg[p].ack_stride = 0;
      partner_cfg[p].nack_now = 0;
      partner_cfg[p].reset_in_place = 0;
      partner_cfg[p].reset_pause = 0;
      partner_cfg[p].one_bit_epoch = 0;
      partner_cfg[p].answer_hold = 0.0;
      partner_cfg[p].marked_retrain = 0;
      partner_cfg[p].marked_odd = 0;
      partner_cfg[p].last_block_word = -1;
      partner_cfg[p].last_block_lane = 0;
      corrupt_request[p].count = 0;
      reject_request[p] = 0;
      for (int d = 0; d < 2; d++) begin
        channel_cfg[d][p].latency = 2;
        for (int lane = 0; lane < NUM_LANES; lane++) channel_cfg[d][p].skew[lane] = 0;
        channel_cfg[d][p].corrupt = 0;
        channel_cfg[d][p].corrupt_spacing = 0;
        channel_cfg[d][p].drop = 0;
      end
      router_cfg[p].traffic = 0;
      router_cfg[p].vc_mask = (1 << NUM_VC) - 1;
      router_cfg[p].route_mask = 4'hF;
      router_cfg[p].length_min = 1;
      router_cfg[p].length_max = 4;
      router_cfg[p].send_percent = 100;
      router_cfg[p].drain_stall = 0;
      router_cfg[p].drain_delay = 2;
      router_cfg[p].ready = 1;
      router_cfg[p].probe = 0;
      router_cfg[p].credit_check = 0;
      router_cfg[p].budget = -1;
    end
  endfunction

  function automatic void traffic(int partners, int routers);
    for (int p = 0; p < PORTS; p++) begin
      partner_cfg[p].traffic = partners[p];
      router_cfg[p].traffic = routers[p];
    end
  endfunction

  // WAITING
  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  function automatic bit links_up();
    for (int p = 0; p < PORTS; p++)
      if (!partner_status[p].up || rtr_ready_out[p] !== 1'b1) return 0;
    return 1;
  endfunction

  task automatic wait_links_up(string why);
    int waited = 0;
    while (!links_up()) begin
      wait_core(10);
      waited += 10;
      if (waited > SETTLE_LIMIT) begin
        fail($sformatf("links not up %s: partners %b%b%b%b, router ready %b", why,
                       partner_status[3].up, partner_status[2].up, partner_status[1].up,
                       partner_status[0].up, rtr_ready_out));
        return;
      end
    end
  endtask

  function automatic bit quiet();
    for (int p = 0; p < PORTS; p++)
      if (!partner_status[p].idle || !router_status[p].idle) return 0;
    for (int stream = 0; stream < STREAMS; stream++)
      if (outstanding(stream, 1) != 0) return 0;
    return 1;
  endfunction

  // Every flit that must arrive has to, and every model comes to rest.
  task automatic settle(string why);
    int waited = 0;
    while (!quiet()) begin
      wait_core(20);
      waited += 20;
      if (waited > SETTLE_LIMIT) begin
        string left;
        left = "";
        for (int stream = 0; stream < STREAMS; stream++)
          left = {left, $sformatf(" %0d", outstanding(stream, 1))};
        for (int p = 0; p < PORTS; p++)
          left = {left, $sformatf(" | p%0d idle %0b/%0b", p, partner_status[p].idle, router_status[p].idle)};
        fail($sformatf("traffic did not drain %s; flits still owed per stream:%s", why, left));
        return;
      end
    end
    forget_lossable();

    // EVERY CREDIT COMES HOME
    // Once at rest each partner must see every far queue entry freed again, and each router hold
    // a credit for every entry of the unit's transmit queues.
    waited = 0;
    while (!credits_home()) begin
      wait_core(10);
      waited += 10;
      if (waited > 400) begin
        string left;
        left = "";
        for (int p = 0; p < PORTS; p++)
          for (int vc = 0; vc < NUM_VC; vc++)
            left = {left, $sformatf(" p%0d/vc%0d %0d,%0d", p, vc, partner_status[p].outstanding[vc],
                                    router_status[p].credits[vc])};
        fail($sformatf("credits not all returned %s; link outstanding and router credits:%s", why, left));
        return;
      end
    end
    wait_core(50);
  endtask

  function automatic bit credits_home();
    for (int p = 0; p < PORTS; p++)
      for (int vc = 0; vc < NUM_VC; vc++)
        if (partner_status[p].outstanding[vc] != 0
            || (rtr_ready_in[p] === 1'b1 && router_status[p].credits[vc] != TXQ_DEPTH)) return 0;
    return 1;
  endfunction

  // Traffic stops after the packets in progress.
  task automatic drain(string why);
    traffic(0, 0);
    settle(why);
  endtask

  // THROUGHPUT
  real window_rate [2][PORTS];

  task automatic measure(int cycles);
    longint start;
    for (int p = 0; p < PORTS; p++) begin
      window_sent[p] = 0;
      window_accepted[p] = 0;
      window_repeats[p] = 0;
    end
    @(posedge core_clk);
    start = core_cycle;
    measuring = 1;
    wait_core(cycles);
    measuring = 0;
    for (int p = 0; p < PORTS; p++) begin
      window_rate[0][p] = 100.0 * window_sent[p] / real'(core_cycle - start);
      window_rate[1][p] = 100.0 * window_accepted[p] / real'(core_cycle - start);
    end
  endtask

  // FRAMES FROM THE UNIT ARRIVE WHOLE
  // Resets and retraining may cut a frame short before training words, which the partner drops
  // without a CRC check. A bad CRC over a channel that damaged nothing is the unit's.
  function automatic void check_frames_whole();
    for (int p = 0; p < PORTS; p++)
      if (words_damaged[FROM_UNIT][p] == 0 && partner_status[p].crc_failures != 0)
        fail($sformatf("partner %0d got %0d frames with a bad CRC over a clean channel", p,
                       partner_status[p].crc_failures));
  endfunction

  // SUMMARY
  function automatic void report();
    for (int p = 0; p < PORTS; p++) begin
      partner_status_t s;
      int peak;
      s = partner_status[p];
      peak = 0;
      for (int vc = 0; vc < NUM_VC; vc++) if (s.queue_peak[vc] > peak) peak = s.queue_peak[vc];
      note($sformatf("port %0d partner: %0d frames, %0d training words, %0d odd blocks, %0d bad blocks, %0d CRC and %0d sequence errors",
                     p, s.frames_received, s.training_words, s.odd_blocks, s.bad_blocks, s.crc_errors, s.seq_errors));
      note($sformatf("port %0d partner: %0d nacks, %0d replays (%0d by timer), %0d frames lost, up %0d times, queue peak %0d",
                     p, s.nacks_sent, s.replays_started, s.timer_replays, s.frames_lost, s.link_ups, peak));
      note($sformatf("port %0d router: sent %0d, took %0d, discarded %0d", p, router_status[p].sent,
                     router_status[p].received, router_status[p].discarded));
      note($sformatf("port %0d partner: first data frames after a flag clear %0d judged, %0d skipped; %0d cleared flags answered, %0d on an earlier echo",
                     p, s.first_frames_judged, s.first_frames_skipped, s.answered_clears, s.unanswered_clears));
      if (echo_probe_bound)
        note($sformatf("port %0d unit: echo epoch changed with reset_seen set at block words 0 to 3: %0d %0d %0d %0d", p,
                       echo_change_words[p][0], echo_change_words[p][1], echo_change_words[p][2],
                       echo_change_words[p][3]));
    end
  endfunction

  // START OF EVERY RUN
  // The design's reset pipelines have no reset of their own, so from a random
  // start the resets they deliver read released for a few cycles before the
  // reset pins reach them. The design's assertions judge no state until every
  // reset has been held long enough to pass its pipeline.
  task automatic power_on();
    $assertoff;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    rx_rst_n = '0;
    tx_rst_n = '0;
    #20.3;
    ring_rst_n = 1'b1;
    rx_rst_n = '1;
    tx_rst_n = '1;
    #4.1;
    $asserton;
    core_rst_n = 1'b1;
    wait_core(8);
    outputs_checked = 1;
    wait_links_up("after power-on reset");
  endtask

  // RUNS
  `include "dione_lp_tb_runs.svh"

  string test_name;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    void'($value$plusargs("errors=%d", error_limit));
    note($sformatf("run %s, seed %0d, core period %0.3f ns", test_name, run_seed, core_period));
    default_settings();
    prepare_run(test_name);
    power_on();
    case (test_name)
      "workload":    run_workload();
      "single_vc":   run_single_vc();
      "hotspot":     run_hotspot();
      "nack_pos":    run_nack_pos();
      "idle_crc":    run_idle_crc();
      "lane_errors": run_lane_errors();
      "training":    run_training();
      "ecc":         run_ecc();
      "credits":     run_credits();
      "reset_core":  run_reset_core();
      "reset_phy":   run_reset_phy();
      "rx_reset_frames": run_rx_reset_frames();
      "reset_ring":  run_reset_ring();
      "lane_faults": run_lane_faults();
      "reset_counts": run_reset_counts();
      "counter_saturation": run_counter_saturation();
      "reset_third": run_reset_third();
      "reset_epoch": run_reset_epoch();
      "reset_mixed": run_reset_mixed();
      "reset_burst": run_reset_burst();
      "reset_mixed_third": run_reset_mixed_third();
      "router_drop": run_router_drop();
      "credit_restart": run_credit_restart();
      "cut_packet_reset": run_cut_packet_reset();
      "vc_reserve_reset": run_vc_reserve_reset();
      "lane_align":  run_lane_align();
      "training_lookalike": run_training_lookalike();
      "replay_timeout": run_replay_timeout();
      "tx_reset_short": run_tx_reset_short();
      "last_block_marker": run_last_block_marker();
      "last_block_index0": run_last_block_index0();
      "tx_reset_lookalike": run_tx_reset_lookalike();
      "lane_restart": run_lane_restart();
      "lane_lookalike": run_lane_lookalike();
      default:       fail($sformatf("no run named %s", test_name));
    endcase
    check_frames_whole();
    report();
    if (errors != 0) begin
      $display("BENCH FAIL %0d errors", errors);
    end else begin
      note($sformatf("%0d core cycles, %0d ring accesses", core_cycle, ring.accesses));
      $display("BENCH PASS");
    end
    $finish;
  end

  initial begin
    string name;
    real limit;
    limit = WATCHDOG_NS;
    if ($value$plusargs("test=%s", name) && name == "counter_saturation") limit = SATURATION_WATCHDOG_NS;
    #(limit);
    $display("BENCH FAIL watchdog: run %s still going after %0.0f ns", test_name, limit);
    $finish;
  end

endmodule
