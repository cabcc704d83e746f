// Runs of the Dione-LP testbench, included in module dione_lp_tb.

`define WAIT_CORE_UNTIL(CONDITION, WHY) \
  begin \
    int waited; \
    waited = 0; \
    while (!(CONDITION) && waited <= SETTLE_LIMIT) begin \
      wait_core(1); \
      waited++; \
    end \
    if (!(CONDITION)) fail($sformatf("timed out waiting %s", WHY)); \
  end

  // SETTINGS BEFORE RESET
  // Damaged words and resets can hold acks back for longer than the replay check allows.
  function automatic void prepare_run(string name);
    if (name == "lane_errors" || name == "training" || name == "reset_core" || name == "reset_phy"
        || name == "reset_third" || name == "lane_faults" || name == "rx_reset_frames"
        || name == "last_block_index0")
      for (int p = 0; p < PORTS; p++) partner_cfg[p].replay_check = 0;
    case (name)
      "single_vc": begin
        channel_cfg[TO_UNIT][0].latency = 16;
        channel_cfg[FROM_UNIT][0].latency = 16;
        partner_cfg[0].free_delay = 30.0;
      end
      "reset_core", "reset_third": begin
        channel_cfg[TO_UNIT][3].latency = 40;
        channel_cfg[FROM_UNIT][3].latency = 40;
      end
      "lane_faults":
        for (int p = 0; p < PORTS; p++) begin
          channel_cfg[TO_UNIT][p].latency = 40;
          channel_cfg[FROM_UNIT][p].latency = 40;
        end
      "training": begin
        int skews [PORTS][NUM_LANES] = '{'{0, 1, 2, 3}, '{3, 2, 1, 0}, '{1, 3, 0, 2}, '{0, 0, 3, 1}};
        for (int p = 0; p < PORTS; p++) begin
          for (int lane = 0; lane < NUM_LANES; lane++) channel_cfg[TO_UNIT][p].skew[lane] = skews[p][lane];
          partner_cfg[p].gap_percent = 10;
        end
      end
      default: ;
    endcase

    // WIDE EPOCH RUNS
    if (name == "reset_epoch" || name == "reset_mixed" || name == "reset_burst" || name == "reset_mixed_third") begin
      for (int p = 0; p < PORTS; p++) partner_cfg[p].replay_check = 0;
      channel_cfg[TO_UNIT][3].latency = 40;
      channel_cfg[FROM_UNIT][3].latency = 40;
    end
    if (name == "reset_mixed" || name == "reset_mixed_third") partner_cfg[3].one_bit_epoch = 1;
    if (name == "reset_burst")
      for (int p = 0; p < 3; p++) begin
        channel_cfg[TO_UNIT][p].latency = 40;
        channel_cfg[FROM_UNIT][p].latency = 40;
      end
  endfunction

  // HELPERS
  task automatic clear_port_counter(int port, int address);
    write_port(port, address, '1);
  endtask

  function automatic int partner_outstanding(int port);
    int count = 0;
    for (int vc = 0; vc < NUM_VC; vc++) count += partner_status[port].outstanding[vc];
    return count;
  endfunction

  realtime lanes_open_at [PORTS];          // a port's lanes carry the partner's words again

  // FIRST LANE WORD AFTER A RESET
  // Started as a reset pin of the port's lanes is released.
  function automatic void lane_word_at(int port, int core_edges, int rx_edge);
    probe_core_edges[port] = core_edges;
    probe_rx_edge[port] = rx_edge;
    probe_start[port] = 1'b1;
  endfunction

  // The receiver aligns on a word of index 0 and the twelve training words after it, so the
  // probe aligns it only when its first word is taken, and STATUS bit 1 tells which. The lanes
  // stay quiet until it has been read, and then open on the first word of one of the partner's
  // blocks or frames, so that a receiver aligned on the probe sees no frame cut short.
  task automatic expect_lane_word(int port, bit taken, string why);
    logic [31:0] value;
    int waited;
    wait_core(30);
    read_port(port, REG_STATUS, value);
    if (value[1] !== taken)
      fail($sformatf("port %0d: receiver %0s after a lane word at rx edge %0d of %s", port,
                     value[1] ? "aligned" : "not aligned", taken ? 2 : 1, why));
    waited = 0;
    do begin
      @(negedge rx_clk[port]);
      waited++;
    end while (!(channel_lanes[port] == 4'hF
                 && (frame_closed[port] || (training_word(channel_word[port]) && channel_word[port][19:18] == 2'd0)))
               && waited < 2000);
    if (waited >= 2000) fail($sformatf("port %0d: no block or frame from the partner after %s", port, why));
    lanes_quiet[port] = 1'b0;
    lanes_open_at[port] = $realtime;
  endtask

  // LINK UP AFTER AN RX RESET
  // Counted from the later of the reset's end and the end of the quiet lanes, up to the first
  // frame word in both directions. The unit's part is 46 words and 6 core cycles up to the end
  // of its first block with rx_aligned set, with the thirteen-word lane check, after which the
  // partner's frames need the channel both ways, its skew and 7 words, or the unit's own frames
  // 5 words, as "Dione-LP top-level tests", section Link up after an rx reset, derives it.
  function automatic real rx_link_up_bound(int port);
    int turn;
    int skew;
    skew = 0;
    foreach (channel_cfg[TO_UNIT][port].skew[lane])
      if (channel_cfg[TO_UNIT][port].skew[lane] > skew) skew = channel_cfg[TO_UNIT][port].skew[lane];
    turn = channel_cfg[FROM_UNIT][port].latency + channel_cfg[TO_UNIT][port].latency + skew + 7;
    if (turn < 5) turn = 5;
    return (46 + turn) * LINK_PERIOD + 6 * core_period;
  endfunction

  task automatic expect_rx_link_up(int port, string why);
    realtime up;
    realtime start;
    real limit;
    wait_links_up(why);
    `WAIT_CORE_UNTIL(unit_frame_at[port] != 0.0 && partner_frame_at[port] != 0.0,
                     $sformatf("for frames both ways on port %0d %s", port, why))
    start = lanes_open_at[port];
    up = unit_frame_at[port] > partner_frame_at[port] ? unit_frame_at[port] : partner_frame_at[port];
    limit = rx_link_up_bound(port);
    note($sformatf("port %0d: link up %0.1f ns after the lanes opened %s, bound %0.1f (unit aligned block %0.1f, unit frames %0.1f, partner frames %0.1f)",
                   port, up - start, why, limit, unit_aligned_at[port] - start, unit_frame_at[port] - start,
                   partner_frame_at[port] - start));
    if (up - start > limit)
      fail($sformatf("port %0d: link up %0.1f ns after the lanes opened %s, beyond %0.1f ns", port, up - start, why,
                     limit));
  endtask

  task automatic pulse_core_reset(real hold);
    #0.3;
    core_rst_n = 1'b0;
    unit_core_reset($realtime);
    #(hold);
    core_rst_n = 1'b1;
  endtask


  function automatic int flits_owed_to(int output_port);
    int count = 0;
    for (int p = 0; p < PORTS; p++)
      for (int vc = 0; vc < NUM_VC; vc++)
        foreach (expected[UP + p][vc][i]) if (flit_route(expected[UP + p][vc][i].flit) == output_port) count++;
    return count;
  endfunction

  function automatic void all_routes(int mask);
    for (int p = 0; p < PORTS; p++) partner_cfg[p].route_mask = mask;
  endfunction

  // FLIT COUNTERS AT REST
  // Each read starts the given number of ring cycles after the last, so that repeated reads
  // meet the counters in core cycles of either parity.
  task automatic expect_flit_counts(int shift);
    for (int p = 0; p < PORTS; p++) begin
      repeat (shift) @(posedge ring_clk);
      expect_port(p, REG_FLITS_TX, saturated(partner_status[p].delivered), "FLITS_TX");
      expect_port(p, REG_FLITS_RX, saturated(partner_status[p].first_sent), "FLITS_RX");
    end
  endtask

  function automatic int total_closing(int position);
    int count = 0;
    for (int p = 0; p < PORTS; p++) count += partner_status[p].closing[position];
    return count;
  endfunction

  // WORKLOAD
  task automatic run_workload();
    real least;
    expect_top(TOP_REG_ID, TOP_ID, "ID");
    expect_top(TOP_REG_STATUS, 32'h0000_000F, "STATUS");
    traffic('1, '1);
    wait_core(400);
    measure(2000);
    least = 1.0e9;
    for (int p = 0; p < PORTS; p++) begin
      note($sformatf("port %0d: %0.2f flits sent, %0.2f accepted per 100 core cycles, %0d on the VC before", p,
                     window_rate[0][p], window_rate[1][p], window_repeats[p]));
      if (window_rate[0][p] < least) least = window_rate[0][p];
      if (window_rate[1][p] < least) least = window_rate[1][p];
    end
    $display("FIGURE flit_rate_pct %0.2f", least);
    if (least < 58.0) fail($sformatf("a link moves %0.2f flits per 100 core cycles, below 58", least));

    // The transmit queues of every VC stay full here, so round robin must take the VCs in
    // turn. A few flits in a row on one VC are allowed for a queue that runs dry.
    for (int p = 0; p < PORTS; p++)
      if (window_repeats[p] * 20 > window_sent[p])
        fail($sformatf("port %0d: %0d of %0d flits on the link followed one of their own VC", p,
                       window_repeats[p], window_sent[p]));
    drain("after the workload");
    for (int p = 0; p < PORTS; p++) begin
      expect_port(p, REG_FLITS_TX, saturated(partner_status[p].delivered), "FLITS_TX");
      expect_port(p, REG_FLITS_RX, saturated(partner_status[p].first_sent), "FLITS_RX");
      expect_port(p, REG_CRC_ERRORS, 0, "CRC_ERRORS");
      expect_port(p, REG_SEQ_ERRORS, 0, "SEQ_ERRORS");
      expect_port(p, REG_TIMER_REPLAYS, 0, "TIMER_REPLAYS");
      if (delivered[DOWN + p] == 0 || delivered[UP + p] == 0)
        fail($sformatf("port %0d carried no traffic in one direction", p));
    end
    expect_flit_counts(1);
    expect_port(2, REG_ID, PORT_ID, "ID");
    expect_port(3, REG_STATUS, 32'h0000_0003, "STATUS");
    expect_port(1, 8'h7F, '0, "unknown address");
  endtask

  // ONE VC FROM ONE ROUTER PORT
  task automatic run_single_vc();
    real rate;
    router_cfg[0].vc_mask = 1 << (NUM_VC - 1);
    router_cfg[0].length_max = 8;
    traffic(0, 4'b0001);
    wait_core(500);
    measure(2000);
    rate = window_rate[0][0];
    note($sformatf("single VC stream on port 0: %0.2f flits per 100 core cycles", rate));
    if (rate < 58.0) fail($sformatf("one VC alone reaches %0.2f flits per 100 core cycles, below 58", rate));
    drain("after the single VC stream");
    expect_flit_counts(0);
  endtask

  // ALL PORTS INTO ONE ROUTER OUTPUT AND VC
  task automatic run_hotspot();
    int taken;
    real rate;
    int received [PORTS];
    for (int p = 0; p < PORTS; p++) begin
      partner_cfg[p].route_mask = 1 << 2;
      partner_cfg[p].vc_mask = 1 << 1;
      partner_cfg[p].length_min = 3;
      partner_cfg[p].length_max = 6;
    end
    traffic(4'b1111, 0);
    wait_core(500);
    taken = router_status[2].received;
    wait_core(1000);
    rate = (router_status[2].received - taken) / 10.0;
    note($sformatf("hotspot: router 2 takes %0.1f flits per 100 core cycles on one VC", rate));
    if (rate < 65.0) fail($sformatf("router 2 takes only %0.1f flits per 100 core cycles on one VC, below 65", rate));
    drain("after the hotspot");
    for (int p = 0; p < PORTS; p++)
      if (delivered[UP + p] < 20) fail($sformatf("hotspot: port %0d delivered only %0d flits", p, delivered[UP + p]));
    note($sformatf("hotspot: router 2 took %0d flits", router_status[2].received));

    // ONE PORT AND ONE VC PER ROUTER OUTPUT
    // Each output takes one VC from one port at the full link rate, so every flit must be
    // granted in the cycle after the one before. Two rounds use both ends of the VC range and
    // two mappings of port to output.
    for (int round = 0; round < 2; round++) begin
      for (int p = 0; p < PORTS; p++) begin
        partner_cfg[p].route_mask = 1 << ((p + round) % PORTS);
        partner_cfg[p].vc_mask = 1 << (round == 0 ? NUM_VC - 1 : 0);
        partner_cfg[p].length_min = 4;
        partner_cfg[p].length_max = 8;
      end
      traffic(4'b1111, 0);
      wait_core(200);
      for (int p = 0; p < PORTS; p++) received[p] = router_status[p].received;
      wait_core(600);
      for (int p = 0; p < PORTS; p++) begin
        rate = (router_status[p].received - received[p]) / 6.0;
        if (rate < 56.0)
          fail($sformatf("router %0d takes %0.1f flits per 100 core cycles from one port on one VC, below 56",
                         p, rate));
      end
      drain("after the single streams");
    end
    expect_flit_counts(0);
  endtask

  // NACK AT EACH WORD OF THE OPEN FRAME, ONE-SLOT AND NESTED REPLAYS
  task automatic run_nack_pos();
    bit covered;
    string histogram;
    int damaged;
    int failures;
    int replays;
    int compares;

    // POSITIONS
    // The frame that closes before a replay shows where the nack met the open frame: slots 0 to
    // s-1 valid for a nack at slot s, all four for one at the control word. A nack before slot 0
    // finds no open frame and shows as the control word case.
    // Both directions of a link run on one period, so a nack would meet the same word of the
    // open frame each time. Gap words on the partners' side move the frame phase.
    for (int p = 0; p < PORTS; p++) partner_cfg[p].gap_percent = 3;
    traffic('1, '1);
    wait_core(200);
    covered = 0;
    for (int round = 0; round < 8 && !covered; round++) begin
      for (int p = 0; p < PORTS; p++) begin
        channel_cfg[FROM_UNIT][p].corrupt = 4;
        channel_cfg[FROM_UNIT][p].corrupt_spacing = 41 + 7 * p + 3 * round;
      end
      wait_core(900);
      covered = 1;
      for (int position = 1; position < 5; position++) if (total_closing(position) == 0) covered = 0;
    end
    histogram = "";
    for (int position = 0; position < 6; position++)
      histogram = {histogram, $sformatf(" %0d", total_closing(position))};
    note($sformatf("frames closed by a replay with slot valid 0000, 0001, 0011, 0111, 1111, other:%s", histogram));
    if (!covered) fail($sformatf("nacks did not meet every word of the open frame:%s", histogram));
    drain("after the nacks");
    for (int p = 0; p < PORTS; p++) partner_cfg[p].gap_percent = 0;
    damaged = words_damaged[FROM_UNIT][0];
    failures = partner_status[0].crc_failures;

    // A FRAME WITH ONE VALID SLOT
    write_port(0, REG_CONTROL, 64);
    router_cfg[0].length_max = 1;
    router_cfg[0].send_percent = 4;
    traffic(0, 4'b0001);
    wait_core(150);
    reject_request[0] = 2;
    wait_core(150);
    partner_cfg[0].ack_freeze = 1;
    wait_core(400);
    partner_cfg[0].ack_freeze = 0;
    drain("after the one-slot replays");
    if (partner_status[0].single_slot_compares == 0)
      fail("no frame with one valid slot was replayed");

    // A SECOND REQUEST DURING A REPLAY
    write_port(0, REG_CONTROL, 100);
    router_cfg[0].length_max = 4;
    router_cfg[0].send_percent = 100;
    traffic(0, 4'b0001);
    wait_core(200);
    partner_status[0].frozen_replays = 0;
    partner_cfg[0].ack_freeze = 1;
    wait_core(2900);
    partner_cfg[0].ack_freeze = 0;
    drain("after the nested replays");
    if (partner_status[0].nested_replays == 0) fail("no replay was restarted during a replayed frame");

    // Timer replays against frozen acks start exactly 100 core cycles apart. The first one
    // leaves from ordinary frames and is not timed. Over 25 more, a cycle more or less per
    // replay stands well clear of the frame phase at either end.
    if (partner_status[0].frozen_replays < 27) begin
      fail($sformatf("port 0: only %0d timer replays against frozen acks", partner_status[0].frozen_replays));
    end else begin
      real spacing;
      spacing = (partner_status[0].last_frozen_replay - partner_status[0].first_frozen_replay)
                / (partner_status[0].frozen_replays - 2);
      note($sformatf("port 0: %0d timer replays, %0.3f ns apart", partner_status[0].frozen_replays, spacing));
      if (spacing < 99.5 * core_period || spacing > 100.5 * core_period)
        fail($sformatf("port 0: timer replays %0.3f ns apart, not 100 core cycles", spacing));
    end
    note($sformatf("port 0: %0d frames compared with their first transmission, %0d with one slot, %0d restarts",
                   partner_status[0].replay_compares, partner_status[0].single_slot_compares,
                   partner_status[0].nested_replays));
    expect_port_range(0, REG_TIMER_REPLAYS, 2, 16'hFFFF, "TIMER_REPLAYS");

    // ACKS DURING A TIMER REPLAY
    // Partner 0 holds its acks until a timer replay of the full window comes back. Its ack then
    // moves on by 48 frames while the replay runs, and later by the rest. The replay must skip
    // every frame that they acknowledge.
    write_port(0, REG_CONTROL, 500);
    traffic(0, 4'b0001);
    wait_core(200);
    for (int round = 0; round < 4; round++) begin
      replays = partner_status[0].frozen_replays;
      partner_cfg[0].ack_freeze = 1;
      `WAIT_CORE_UNTIL(partner_status[0].frozen_replays != replays, "for a timer replay against frozen acks")
      wait_core(4 * round);
      partner_cfg[0].ack_step = 48;
      wait_core(200);
      partner_cfg[0].ack_freeze = 0;
      wait_core(400);
    end
    drain("after acks during timer replays");

    // TIMER EXPIRY IN THE CYCLE OF AN ACK
    // With the window full and a timeout of 64 cycles, the frozen ack moves on by one frame
    // every 58 to 64 cycles. Now and then the timer expires in the cycle in which an ack frees
    // the oldest frame and the builder reuses its retry entry. A replay from the freed frame
    // would send the new frame's flits under the old sequence.
    write_port(0, REG_CONTROL, 64);
    compares = partner_status[0].replay_compares;
    traffic(0, 4'b0001);
    wait_core(100);
    partner_cfg[0].ack_freeze = 1;
    wait_core(500);
    for (int step = 0; step < 64; step++) begin
      partner_cfg[0].ack_step = 1;
      wait_core(58 + step % 7);
    end
    partner_cfg[0].ack_freeze = 0;
    drain("after acks at the timer's expiry");
    note($sformatf("port 0: %0d replayed frames compared while the ack moved in steps",
                   partner_status[0].replay_compares - compares));

    // Ten frames take 68.0 core cycles. With a timeout of 68 and the frozen ack moved on by
    // one frame at every tenth control word, most acks reach the unit in the very cycle in
    // which the timer expires, where the expiry must start no replay.
    write_port(0, REG_CONTROL, 68);
    traffic(0, 4'b0001);
    wait_core(100);
    partner_cfg[0].ack_stride = 10;
    partner_cfg[0].ack_freeze = 1;
    wait_core(800);
    partner_cfg[0].ack_freeze = 0;
    partner_cfg[0].ack_stride = 0;
    drain("after acks in the cycle of the timer's expiry");

    // NACK RIGHT AFTER A TIMER REPLAY STARTS
    // Acks stop for about the 64-cycle timeout, and the control word that lets them through
    // again carries a nack. The nack then arrives up to a few cycles after the timer's request,
    // while its first words fill the transmit FIFO beyond the normal level of 8.
    traffic(0, 4'b0001);
    for (int round = 0; round < 16; round++) begin
      wait_core(200);
      partner_cfg[0].ack_freeze = 1;
      wait_core(60 + round);
      partner_cfg[0].ack_freeze = 0;
      partner_cfg[0].nack_now = 1;
    end
    drain("after nacks behind timer replays");
    write_port(0, REG_CONTROL, REPLAY_TIMEOUT_RESET);

    // A request that finds a replayed frame's control word not yet issued closes that frame
    // as an idle frame.
    note($sformatf("port 0: %0d replayed frames closed as idle frames", partner_status[0].idle_closes));
    if (partner_status[0].idle_closes == 0) fail("no replayed frame was closed as an idle frame");

    // Nothing damaged the words since the first part, so every replayed or restarted frame
    // must have reached partner 0 whole.
    if (words_damaged[FROM_UNIT][0] != damaged)
      fail("channel from port 0 damaged words during the one-slot and nested replays");
    if (partner_status[0].crc_failures != failures)
      fail($sformatf("partner 0 got %0d frames with a bad CRC over a clean channel",
                     partner_status[0].crc_failures - failures));

    // No retry buffer read may report an error that was never injected. The channels towards
    // the unit damaged no word, and gap words must not cost a frame either.
    for (int p = 0; p < PORTS; p++) begin
      expect_port(p, REG_CRC_ERRORS, 0, "CRC_ERRORS");
      expect_port(p, REG_ECC_CORRECTED, 0, "ECC_CORRECTED");
      expect_port(p, REG_ECC_DETECTED, 0, "ECC_DETECTED");
    end
  endtask

  // CORRUPTED IDLE FRAMES WITH THE REVERSE DIRECTION QUIET
  task automatic run_idle_crc();
    traffic(0, '1);
    wait_core(300);
    for (int round = 0; round < 3; round++) begin
      for (int p = 0; p < PORTS; p++) begin
        corrupt_request[p].idle = 1;
        corrupt_request[p].position = (p + 2 * round) % 5;
        corrupt_request[p].spacing = 0;
        corrupt_request[p].count = 1;
      end
      wait_core(150);
    end
    for (int p = 0; p < PORTS; p++)
      if (partner_status[p].corrupted_frames != 3)
        fail($sformatf("partner %0d corrupted %0d idle frames", p, partner_status[p].corrupted_frames));
    measure(1000);
    for (int p = 0; p < PORTS; p++)
      if (window_rate[0][p] < 50.0)
        fail($sformatf("port %0d sends %0.2f flits per 100 cycles after a corrupted idle frame", p,
                       window_rate[0][p]));
    drain("after the corrupted idle frames");
    for (int p = 0; p < PORTS; p++) expect_port(p, REG_CRC_ERRORS, 3, "CRC_ERRORS");
  endtask

  // WORD ERRORS, LOST ACKS AND THE REPLAY TIMER
  task automatic run_lane_errors();
    write_port(2, REG_CONTROL, 200);
    expect_port(2, REG_CONTROL, 200, "CONTROL");
    traffic('1, '1);
    wait_core(200);
    channel_cfg[TO_UNIT][0].corrupt = 5;
    channel_cfg[TO_UNIT][0].corrupt_spacing = 60;
    channel_cfg[TO_UNIT][1].drop = 1;
    partner_cfg[2].ack_freeze = 1;
    channel_cfg[FROM_UNIT][3].corrupt = 5;
    channel_cfg[FROM_UNIT][3].corrupt_spacing = 60;
    wait_core(800);
    partner_cfg[2].ack_freeze = 0;
    channel_cfg[FROM_UNIT][3].drop = 1;
    wait_core(800);
    wait_links_up("after the lane errors");
    drain("after the lane errors");
    expect_port(0, REG_CRC_ERRORS, 5, "CRC_ERRORS");
    expect_port_range(1, REG_CRC_ERRORS, 16, 16'hFFFF, "CRC_ERRORS");
    expect_port_range(2, REG_TIMER_REPLAYS, 1, 16'hFFFF, "TIMER_REPLAYS");
    expect_port_range(3, REG_REPLAYS, 1, 16'hFFFF, "REPLAYS");
    if (partner_status[1].training_in_data == 0) fail("port 1 did not retrain after its partner lost framing");
    if (partner_status[3].alignment_losses == 0) fail("partner 3 never lost alignment on dropped words");
    if (partner_status[3].nacks_sent == 0) fail("partner 3 sent no nack on corrupted words");
    write_port(2, REG_CONTROL, REPLAY_TIMEOUT_RESET);

    // SILENT PARTNER WITH A TIMEOUT BELOW THE FLOOR
    // A timeout of 6 acts as 64, so 1000 silent cycles allow about 15 timer replays.
    write_port(3, REG_CONTROL, 6);
    clear_port_counter(3, REG_TIMER_REPLAYS);
    traffic(0, 4'b1000);
    wait_core(100);
    partner_cfg[3].silent = 1;
    wait_core(1000);
    partner_cfg[3].silent = 0;
    expect_port_range(3, REG_TIMER_REPLAYS, 10, 1000 / 64 + 3, "TIMER_REPLAYS");
    wait_links_up("after the silent partner");
    drain("after the silent partner");
    write_port(3, REG_CONTROL, REPLAY_TIMEOUT_RESET);

    // WINDOW FULL ON EVERY PORT
    // With acks frozen for less than the replay timeout, each port must fill its window of 64
    // frames and then stop. The partners fail any new frame beyond it.
    traffic(0, '1);
    wait_core(100);
    for (int p = 0; p < PORTS; p++) begin
      partner_status[p].window_peak = 0;
      partner_cfg[p].ack_freeze = 1;
    end
    wait_core(700);
    for (int p = 0; p < PORTS; p++) partner_cfg[p].ack_freeze = 0;
    for (int p = 0; p < PORTS; p++)
      if (partner_status[p].window_peak != RETRY_FRAMES)
        fail($sformatf("port %0d filled %0d frames of its window with acks frozen", p,
                       partner_status[p].window_peak));
    drain("after the full windows");
  endtask

  // LANE SKEW AND RETRAINING
  task automatic run_training();
    int ups [PORTS];
    traffic('1, '1);
    wait_core(600);
    for (int p = 0; p < PORTS; p++) expect_port(p, REG_STATUS, 32'h0000_0003, "STATUS");

    // PARTNER RESETS WITH NEW SKEW
    partner_cfg[1].hold_reset = 1;
    partner_cfg[3].hold_reset = 1;
    #40;
    channel_cfg[TO_UNIT][1].skew = '{2, 0, 3, 1};
    channel_cfg[TO_UNIT][3].skew = '{3, 3, 0, 0};
    #40;
    partner_cfg[1].hold_reset = 0;
    partner_cfg[3].hold_reset = 0;
    wait_links_up("after the partners' core resets");
    wait_core(600);

    // SKEW CHANGE WITHOUT A RESET
    // The first block of the retraining flips core_reset under a good check, the next one
    // carries a bad check. Neither may start the answer to a core reset.
    partner_cfg[0].block_fault = 1;
    channel_cfg[TO_UNIT][0].skew = '{1, 3, 2, 0};
    while (partner_cfg[0].block_fault != 0 && partner_status[0].link_ups < 3) wait_core(5);
    partner_cfg[0].block_fault = 3;
    wait_core(300);
    wait_links_up("after a skew change");
    wait_core(400);

    // PARTNERS RETRAIN WITH THEIR RECEIVERS ALIGNED
    // Each partner's transmitter drops to training alone, as after a tx reset at the far end,
    // and its first block flips core_reset under a good check. The unit may drop to training on
    // that block, but must not take it for a partner core reset, which needs two blocks. Four
    // rounds let the block arrive at varied times after the last good frame.
    clear_port_counter(1, REG_FRAMES_LOST);
    clear_port_counter(3, REG_FRAMES_LOST);
    for (int p = 0; p < PORTS; p++) ups[p] = partner_status[p].link_ups;
    for (int round = 0; round < 4; round++) begin
      for (int p = 0; p < PORTS; p++) begin
        partner_cfg[p].block_fault = 1;
        partner_cfg[p].retrain = 1;
      end
      wait_core(100);
      wait_links_up("after the partners retrained");
      wait_core(300);
    end
    drain("after training");
    if (partner_status[0].link_ups < 2) fail("port 0 did not retrain after its lane skew changed");
    if (partner_status[0].corrupted_frames < 2) fail("partner 0 sent no faulty training block");
    for (int p = 0; p < PORTS; p++) begin
      if (partner_status[p].retrains < 4 || partner_status[p].link_ups < ups[p] + 4)
        fail($sformatf("partner %0d did not retrain on its own", p));
      expect_port(p, REG_FRAMES_LOST, 0, "FRAMES_LOST");
      expect_port(p, REG_STATUS, 32'h0000_0003, "STATUS");
    end
  endtask

  // ECC INJECTION INTO THE RETRY BUFFER AND THE VC QUEUE
  task automatic inject_retry(int port, bit double, int bit_a, int bit_b);
    logic [31:0] arm;
    int poisoned;
    poisoned = poison_seen[DOWN + port];
    arm = {8'd0, bit_b[7:0], bit_a[7:0], 6'd0, double, 1'b1};
    write_port(port, REG_ECC_INJECT, arm);
    reject_request[port] = 1;
    if (double) poison_allowed[DOWN + port] = 1;
    router_cfg[port].length_max = 1;
    router_cfg[port].budget = 1;
    router_cfg[port].traffic = 1;
    wait_core(30);
    settle($sformatf("after a retry buffer injection on port %0d", port));
    if (partner_status[port].rejected_frames == 0) fail($sformatf("port %0d: no frame was rejected", port));
    expect_port(port, REG_ECC_INJECT, arm & ~32'h1, "ECC_INJECT");
    expect_port(port, REG_ECC_CORRECTED, !double, "ECC_CORRECTED");
    expect_port(port, REG_ECC_DETECTED, double, "ECC_DETECTED");
    if (poison_seen[DOWN + port] - poisoned != double)
      fail($sformatf("port %0d: %0s error in the retry buffer gave %0d poisoned flits", port,
                     double ? "double" : "single", poison_seen[DOWN + port] - poisoned));
    clear_port_counter(port, REG_ECC_CORRECTED);
    clear_port_counter(port, REG_ECC_DETECTED);
    partner_status[port].rejected_frames = 0;
  endtask

  task automatic inject_queue(int port, bit double, int bit_a, int bit_b);
    logic [31:0] arm;
    int poisoned;
    poisoned = poison_seen[UP + port];
    arm = {8'd0, bit_b[7:0], bit_a[7:0], 4'd0, port[1:0], double, 1'b1};
    ring.write(0, TOP_REG_ECC_INJECT, arm);
    if (double) poison_allowed[UP + port] = 1;
    partner_cfg[port].length_max = 1;
    partner_cfg[port].budget = 1;
    partner_cfg[port].traffic = 1;
    wait_core(30);
    settle($sformatf("after a VC queue injection on port %0d", port));
    expect_top(TOP_REG_ECC_INJECT, arm & ~32'h1, "ECC_INJECT");
    expect_top(TOP_REG_VCQ_CORRECTED + port, !double, "VCQ_CORRECTED");
    expect_top(TOP_REG_VCQ_DETECTED + port, double, "VCQ_DETECTED");
    if (poison_seen[UP + port] - poisoned != double)
      fail($sformatf("port %0d: %0s error in the VC queue gave %0d poisoned flits", port,
                     double ? "double" : "single", poison_seen[UP + port] - poisoned));
    ring.write(0, TOP_REG_VCQ_CORRECTED + port, '0);
    ring.write(0, TOP_REG_VCQ_DETECTED + port, '0);
  endtask

  // INJECTIONS INTO A VC QUEUE UNDER A STREAM
  // Frames come in back to back, so the first queue write after the arming write often falls
  // in the very next cycle, and only that write may be corrupted. The ring crossing hides
  // which core cycle that is, so each injection must give exactly one event, and a poisoned
  // flit must belong to a frame that reached the pins within the span of its ring write.
  localparam real RECEIVE_PATH_NS = 40.0;   // bound on a frame's way from the pins to the queue

  task automatic inject_queue_stream(int port, int count);
    logic [31:0] arm;
    realtime issued [$];
    realtime answered [$];
    int singles;
    int doubles;
    int poisoned;

    poisoned = poison_seen[UP + port];
    poison_pin_time[UP + port].delete();
    partner_cfg[port].length_min = 4;
    partner_cfg[port].length_max = 8;
    partner_cfg[port].budget = -1;
    partner_cfg[port].traffic = 1;
    wait_core(200);

    singles = 0;
    doubles = 0;
    for (int i = 0; i < count; i++) begin
      bit double;
      int bit_a;
      int bit_b;
      double = i % 2;
      bit_a = double ? (i % 4 == 1 ? 144 : 152) + i % 8 : (i * 37) % 160;
      bit_b = double ? (i % 4 == 1 ? 144 : 152) + (i + 3) % 8 : (bit_a + 40) % 160;
      arm = {8'd0, bit_b[7:0], bit_a[7:0], 4'd0, port[1:0], double, 1'b1};
      if (double) begin
        poison_allowed[UP + port]++;
        issued.push_back($realtime);
      end
      ring.write(0, TOP_REG_ECC_INJECT, arm);
      if (double) answered.push_back($realtime);
      if (double) doubles++;
      else singles++;
      wait_core(30);
    end

    partner_cfg[port].traffic = 0;
    settle($sformatf("after VC queue injections under a stream on port %0d", port));
    expect_top(TOP_REG_ECC_INJECT, arm & ~32'h1, "ECC_INJECT");
    expect_top(TOP_REG_VCQ_CORRECTED + port, singles, "VCQ_CORRECTED");
    expect_top(TOP_REG_VCQ_DETECTED + port, doubles, "VCQ_DETECTED");
    if (poison_seen[UP + port] - poisoned != doubles)
      fail($sformatf("port %0d: %0d double errors in the VC queue under a stream gave %0d poisoned flits", port,
                     doubles, poison_seen[UP + port] - poisoned));
    foreach (poison_pin_time[UP + port][i])
      if (i < issued.size() && (poison_pin_time[UP + port][i] < issued[i] - RECEIVE_PATH_NS
                                || poison_pin_time[UP + port][i] > answered[i]))
        fail($sformatf("port %0d: poisoned flit reached the pins at %0.1f ns, outside the ring write at %0.1f to %0.1f ns",
                       port, poison_pin_time[UP + port][i], issued[i], answered[i]));
    note($sformatf("port %0d: %0d single and %0d double injections into the VC queue under a stream", port,
                   singles, doubles));
    ring.write(0, TOP_REG_VCQ_CORRECTED + port, '0);
    ring.write(0, TOP_REG_VCQ_DETECTED + port, '0);
    poison_allowed[UP + port] = 0;
  endtask

  task automatic run_ecc();
    inject_retry(0, 0, 37, 0);
    inject_retry(0, 1, 145, 150);
    inject_retry(3, 0, 100, 0);
    inject_retry(3, 1, 153, 158);
    inject_queue(1, 0, 37, 0);
    inject_queue(1, 1, 145, 150);
    inject_queue(2, 0, 100, 0);
    inject_queue(2, 1, 153, 158);

    // Head, tail and VC leave from flops, so a double error there only poisons the flit.
    inject_retry(0, 1, 129, 130);
    inject_queue(2, 1, 129, 130);

    // Port 0 also takes single errors in the upper half, one in its data and one in its check byte.
    // From here on a single error names a second bit, 40 bits on, which must not be flipped.
    inject_retry(0, 0, 118, 158);
    inject_retry(0, 0, 155, 35);

    // The ports not yet hit take one single error each, in the other half or a check byte.
    inject_retry(1, 0, 80, 120);
    inject_retry(2, 0, 150, 30);
    inject_queue(0, 0, 80, 120);
    inject_queue(3, 0, 150, 30);

    // Injections armed while port 1's queue takes a stream
    inject_queue_stream(1, 16);
  endtask

  // CREDIT EXHAUSTION AND ROUTER READY
  function automatic int first_vc(int port);
    return (port + 1) % NUM_VC;
  endfunction

  function automatic int second_vc(int port);
    return (port + NUM_VC) % NUM_VC;
  endfunction

  // The clean case: ready falls once nothing is owed to the port.
  task automatic lower_router_ready(int port, int cycles);
    int mask;
    int waited;
    mask = partner_cfg[0].route_mask;
    all_routes(mask & ~(1 << port));
    waited = 0;
    while (flits_owed_to(port) != 0 || rtr_ready_in[port] !== 1'b0) begin
      if (flits_owed_to(port) == 0) router_cfg[port].ready = 0;
      wait_core(5);
      waited += 5;
      if (waited > SETTLE_LIMIT) begin
        fail($sformatf("router %0d: ready could not be lowered", port));
        return;
      end
    end
    all_routes(mask);
    wait_core(cycles);
    expect_top(TOP_REG_STATUS, 32'h0000_000F & ~(1 << port), "STATUS");
    router_cfg[port].ready = 1;
  endtask

  task automatic run_credits();
    // STALLED FAR QUEUES
    // Every port fills its stalled far queue from one VC and then offers a second. The VCs
    // differ between ports, so each port's count of outstanding flits on each VC passes 32.
    // One-flit packets, so that router 1 is never inside a packet when it lowers ready.
    for (int p = 0; p < PORTS; p++) begin
      partner_cfg[p].free_stall = 1;
      router_cfg[p].vc_mask = 1 << first_vc(p);
      router_cfg[p].length_max = 1;
    end
    traffic(0, '1);
    wait_core(700);
    for (int p = 0; p < PORTS; p++)
      if (partner_status[p].queue_now[first_vc(p)] != VCQ_RESERVED + POOL_SHARED)
        fail($sformatf("VC %0d alone filled %0d entries of port %0d's stalled far queue, not %0d",
                       first_vc(p), partner_status[p].queue_now[first_vc(p)], p,
                       VCQ_RESERVED + POOL_SHARED));
    for (int p = 0; p < PORTS; p++) router_cfg[p].vc_mask = (1 << first_vc(p)) | (1 << second_vc(p));
    wait_core(300);
    for (int p = 0; p < PORTS; p++)
      if (partner_status[p].queue_now[second_vc(p)] != VCQ_RESERVED)
        fail($sformatf("VC %0d got %0d entries of port %0d's full far queue, not its %0d reserved",
                       second_vc(p), partner_status[p].queue_now[second_vc(p)], p, VCQ_RESERVED));

    // The port comes up again with the transmit queue still holding flits, so only its free
    // entries may come back as credits.
    lower_router_ready(1, 100);
    wait_core(100);
    for (int p = 0; p < PORTS; p++) partner_cfg[p].free_stall = 0;
    drain("after the stalled far queues");
    for (int p = 0; p < PORTS; p++) begin
      router_cfg[p].vc_mask = (1 << NUM_VC) - 1;
      router_cfg[p].length_max = 4;
    end

    // STALLED ROUTER OUTPUT
    router_cfg[2].drain_stall = 1;
    all_routes(1 << 2);
    traffic(4'b1011, 0);
    wait_core(800);
    for (int vc = 0; vc < NUM_VC; vc++)
      if (router_status[2].occupancy[vc] != ROUTER_BUFFER)
        fail($sformatf("router 2 VC %0d holds %0d flits while stalled, not %0d", vc,
                       router_status[2].occupancy[vc], ROUTER_BUFFER));
    router_cfg[2].drain_stall = 0;
    drain("after the stalled router output");
    all_routes(4'hF);

    // ROUTER READY DROPPED AND RAISED
    traffic('1, '1);
    wait_core(300);
    lower_router_ready(0, 250);
    wait_core(300);
    lower_router_ready(3, 150);
    wait_core(300);
    expect_top(TOP_REG_STATUS, 32'h0000_000F, "STATUS");
    drain("after router ready changes");

    // READY LOWERED WITH PACKETS OPEN TOWARDS THE ROUTER
    for (int p = 0; p < PORTS; p++) begin
      partner_cfg[p].length_min = 4;
      partner_cfg[p].length_max = 8;
    end
    traffic('1, '1);
    wait_core(300);
    router_cfg[2].ready = 0;
    wait_core(200);
    router_cfg[2].ready = 1;
    wait_core(300);
    drain("after router 2 dropped ready inside packets");
    note($sformatf("router 2: %0d flits discarded after its ready fell inside packets", router_status[2].discarded));
    if (router_status[2].discarded == 0) fail("lowering ready on router 2 cut no packet");

    // CREDIT FIELD LOST, NO FREED COUNT CHANGES AFTER
    // Partner 1's flits wait in port 1's queue behind stalled routers. The routers then drain
    // them while every frame from port 1 is damaged, so each credit count sent in that time is
    // lost, and no count changes afterwards. Only a credit field that goes round every VC can
    // bring the counts home.
    for (int p = 0; p < PORTS; p++) router_cfg[p].drain_stall = 1;
    partner_cfg[1].length_min = 1;
    partner_cfg[1].length_max = 4;
    partner_cfg[1].budget = 12;
    traffic(4'b0010, 0);
    `WAIT_CORE_UNTIL(partner_cfg[1].budget == 0 && partner_status[1].idle, "for partner 1's burst")
    traffic(0, 0);
    begin
      int damaged;
      damaged = words_damaged[FROM_UNIT][1];
      channel_cfg[FROM_UNIT][1].corrupt = 16;
      channel_cfg[FROM_UNIT][1].corrupt_spacing = 4;
      for (int p = 0; p < PORTS; p++) router_cfg[p].drain_stall = 0;
      `WAIT_CORE_UNTIL(channel_cfg[FROM_UNIT][1].corrupt == 0, "for the damaged frames")
      note($sformatf("port 1: %0d words damaged while the queue drained, %0d flits still held by partner 1",
                     words_damaged[FROM_UNIT][1] - damaged, partner_outstanding(1)));
    end
    partner_cfg[1].budget = -1;
    settle("after credit fields lost with the last frees");
  endtask

  // CORE RESETS OF THE UNIT AND OF A PARTNER
  task automatic run_reset_core();
    logic [31:0] value;
    int held;
    int cut;
    int echoes;
    int ups;
    int lost;
    int in_place;
    write_port(1, REG_CONTROL, 700);
    for (int p = 0; p < PORTS; p++) begin
      partner_cfg[p].length_min = 2;
      partner_cfg[p].length_max = 6;
      router_cfg[p].length_min = 2;
      router_cfg[p].length_max = 6;
      router_cfg[p].probe = 1;
    end
    traffic('1, '1);
    wait_core(500);

    // UNIT CORE RESET IN MID-TRAFFIC, A RING ACCESS WAITING ACROSS IT
    // Partner 0 answers with one block that claims reset_seen too early.
    // The lanes of ports 1 and 2 carry the probe from rx edge 1 and from rx edge 2 after core
    // edge 5 (the first that the unit may take), and are quiet otherwise.
    for (int p = 0; p < PORTS; p++) router_cfg[p].credit_check = 1;
    partner_cfg[0].block_fault = 2;
    #0.3;
    core_rst_n = 1'b0;
    unit_core_reset($realtime);
    lanes_quiet[2:1] = 2'b11;
    ring.issue(RING_READ, 2, REG_CONTROL, '0);
    #100;
    @(posedge ring_clk);
    #1.0;
    core_rst_n = 1'b1;
    lane_word_at(1, 5, 1);
    lane_word_at(2, 5, 2);
    ring.finish(RING_READ, 2, REG_CONTROL, value);
    if (value !== REPLAY_TIMEOUT_RESET)
      fail($sformatf("CONTROL read across a core reset gave %0d", value));
    expect_lane_word(1, 0, "the core reset");
    expect_lane_word(2, 1, "the core reset");
    wait_links_up("after the unit's core reset");
    wait_core(500);

    // A RING ACCESS AS A SECOND CORE RESET ENDS
    #0.3;
    core_rst_n = 1'b0;
    unit_core_reset($realtime);
    #60;
    @(posedge ring_clk);
    #1.0;
    core_rst_n = 1'b1;
    ring.read(1, REG_ID, value, 1);
    if (value !== PORT_ID) fail($sformatf("ID read right after a core reset gave %h", value));
    wait_links_up("after the second core reset");
    wait_core(400);

    // UNIT RESET WHILE THE ECHOES OF THE LAST ONE ARE ON THEIR WAY
    // The first echo from partner 3 starts a second reset. Its channel is 40 words long, so
    // echoes of the first event reach the unit after the second and must not end it.
    echoes = partner_status[3].echo_blocks;
    pulse_core_reset(60.0);
    `WAIT_CORE_UNTIL(partner_status[3].echo_blocks != echoes, "for the first echo of partner 3")
    pulse_core_reset(12.0);
    wait_resets_judged("after a core reset during the previous handshake");
    expect_answered("after a core reset during the previous handshake");
    wait_links_up("after a core reset during the previous handshake");
    wait_core(300);

    // The same for partner 3, whose second reset starts at the first echo from the unit, while
    // the unit's other echoes are still in the channel back.
    echoes = partner_status[3].echoes_received;
    partner_cfg[3].hold_reset = 1;
    #50;
    partner_cfg[3].hold_reset = 0;
    `WAIT_CORE_UNTIL(partner_status[3].echoes_received != echoes, "for the unit's first echo to partner 3")
    partner_cfg[3].hold_reset = 1;
    #10;
    partner_cfg[3].hold_reset = 0;
    wait_links_up("after partner 3's core reset during the previous handshake");
    wait_core(300);

    // UNIT RESET AS PARTNER 3 GOES UP
    // Partner 3 goes up on the unit's blocks from before the second reset and sends frames from
    // sequence 0. The unit, aligned again on the blocks ahead of them, must take nothing from
    // them, so a flit that reaches a router fails the scoreboard.
    ups = partner_status[3].link_ups;
    lost = partner_status[3].frames_lost;
    pulse_core_reset(60.0);
    `WAIT_CORE_UNTIL(partner_status[3].link_ups != ups, "for partner 3 to go up")
    pulse_core_reset(12.0);
    wait_resets_judged("after a core reset as partner 3 went up");
    expect_answered("after a core reset as partner 3 went up");
    wait_links_up("after a core reset as partner 3 went up");
    wait_core(300);
    if (partner_status[3].frames_lost == lost) fail("partner 3 sent no frame across the unit's core reset");

    // WRAPPED WINDOWS AT A CORE RESET
    // The unit is reset while partner 3's window holds sequence 0, then partner 0 while the
    // unit's window towards it does.
    `WAIT_CORE_UNTIL(partner_status[3].next_seq >= 1 && partner_status[3].next_seq <= 4
                     && partner_status[3].acked > partner_status[3].next_seq, "for partner 3's window to wrap")
    note($sformatf("unit reset with partner 3's window at %0d..%0d", partner_status[3].acked,
                   partner_status[3].next_seq));
    pulse_core_reset(60.0);
    wait_links_up("after a core reset with a wrapped window");
    wait_core(300);
    `WAIT_CORE_UNTIL(partner_status[0].expected_seq >= 1 && partner_status[0].expected_seq <= 3,
                     "for partner 0's expected sequence to wrap")
    partner_cfg[0].hold_reset = 1;
    #50;
    partner_cfg[0].hold_reset = 0;
    wait_links_up("after partner 0's reset with the unit's window wrapped");
    wait_core(300);

    // PARTNER CORE RESET IN MID-PACKET
    for (int p = 0; p < PORTS; p++) begin
      partner_cfg[p].length_min = 4;
      partner_cfg[p].length_max = 8;
    end
    wait_core(200);
    partner_cfg[1].hold_reset = 1;
    #50;
    partner_cfg[1].hold_reset = 0;
    wait_links_up("after the partner's core reset");
    wait_core(500);
    if (cut_packets[UP + 1] == 0) fail("no packet from port 1 was closed by a poisoned tail");
    expect_port_range(1, REG_FRAMES_LOST, 1, 2 * RETRY_FRAMES, "FRAMES_LOST");

    // SECOND CORE RESET OF PARTNER 1 AFTER TRAFFIC
    // Bit 0 of its epoch returns to the value it had before the first.
    partner_cfg[1].hold_reset = 1;
    #50;
    partner_cfg[1].hold_reset = 0;
    wait_links_up("after partner 1's second core reset");
    wait_core(300);

    // RX RESET, PARTNER TX RESET, PARTNER CORE RESET BEFORE LINK UP
    // The unit's receiver needs the partner's training words again after its rx reset, so the
    // link cannot be up 20 cycles after it, even where the partner went up on a control word
    // that the unit sent before the reset.
    #0.2;
    rx_rst_n[2] = 1'b0;
    partner_cfg[2].retrain = 1;
    #40;
    @(posedge rx_clk[2]);
    #0.1;
    rx_rst_n[2] = 1'b1;
    wait_core(20);
    partner_cfg[2].hold_reset = 1;
    #50;
    partner_cfg[2].hold_reset = 0;
    wait_links_up("after an rx reset, a partner tx reset and a partner core reset");
    wait_core(300);

    // UNIT AND ALL PARTNERS RESET TOGETHER
    #0.3;
    core_rst_n = 1'b0;
    unit_core_reset($realtime);
    for (int p = 0; p < PORTS; p++) partner_cfg[p].hold_reset = 1;
    #60;
    for (int p = 0; p < PORTS; p++) partner_cfg[p].hold_reset = 0;
    core_rst_n = 1'b1;
    wait_links_up("after the unit and its partners were reset together");
    wait_core(300);
    drain("after the core resets");

    // PARTNER CORE RESET WITH VC 1 FILLING THE SHARED ENTRIES
    // With the routers stalled, VC 1 of port 2's queue takes its reserved and every shared entry
    // with a packet open, and VC 0 traffic waits at the partner. The unit may close the packet
    // with a poisoned tail only once the pool rule admits one. A tail placed in VC 0's reserved
    // entries shows in the unit's accepted counts, and the VC 0 flits sent after the reset
    // would then overflow the queue.
    for (int p = 0; p < PORTS; p++) router_cfg[p].drain_stall = 1;
    partner_cfg[2].length_min = 12;
    partner_cfg[2].length_max = 16;
    partner_cfg[2].vc_mask = 2'b10;
    traffic(4'b0100, 0);
    wait_core(600);
    for (int i = 0; i < 20 && !partner_status[2].inside_packet; i++) wait_core(20);
    held = partner_status[2].outstanding[1];
    if (held != VCQ_RESERVED + POOL_SHARED || !partner_status[2].inside_packet)
      fail($sformatf("port 2 VC 1 holds %0d flits against the stalled routers", held));
    cut = cut_packets[UP + 2];
    partner_cfg[2].hold_reset = 1;
    partner_cfg[2].vc_mask = (1 << NUM_VC) - 1;
    #50;
    partner_cfg[2].hold_reset = 0;
    wait_core(300);
    for (int p = 0; p < PORTS; p++) router_cfg[p].drain_stall = 0;
    wait_links_up("after the partner's reset with the unit's queue full");
    drain("after the partner's reset with the unit's queue full");
    if (cut_packets[UP + 2] == cut) fail("the packet cut on port 2 was not closed by a poisoned tail");
    note($sformatf("poisoned tails: %0d made by partners, %0d seen by routers",
                   partner_status[0].poisoned_tails_made + partner_status[1].poisoned_tails_made
                   + partner_status[2].poisoned_tails_made + partner_status[3].poisoned_tails_made,
                   router_status[0].poisoned_tails + router_status[1].poisoned_tails
                   + router_status[2].poisoned_tails + router_status[3].poisoned_tails));

    // PARTNER RESET WHILE THE UNIT WAITS IN TRAINING
    // Port 0 is held in its tx reset, so the unit trains and cannot go up, and partner 0 sends
    // its transmitter back to training. Once the unit holds aligned blocks from it, partner 0
    // is core reset in place, with its receiver still aligned, and sends nothing for 200 words
    // after its first block. The tx reset ends in that silence. The unit's last block then
    // carries rx_aligned and core_reset set, with no second block to confirm the flag, and the
    // unit must stay in training until the partner's flag clears.
    traffic('1, '1);
    wait_core(200);
    #0.2;
    tx_rst_n[0] = 1'b0;
    partner_cfg[0].retrain = 1;
    #100;
    in_place = partner_status[0].resets_in_place;
    partner_cfg[0].reset_pause = 200;
    partner_cfg[0].reset_in_place = 1;
    `WAIT_CORE_UNTIL(partner_status[0].resets_in_place != in_place, "for partner 0's reset in place")
    #20;
    @(posedge tx_clk[0]);
    #0.1;
    tx_rst_n[0] = 1'b1;
    wait_links_up("after partner 0's reset during the unit's tx reset");
    wait_core(300);
    drain("after partner 0's reset during the unit's tx reset");
  endtask

  // A THIRD CORE RESET DURING THE ECHOES OF THE FIRST
  // The unit is reset, again as partner 3 sends its first echo, and a third time 8 ns after
  // that. The third takes the epoch of the first, whose echoes are still in partner 3's
  // channel of 40 words, and the unit must not take them as the answer to the third.
  task automatic run_reset_third();
    int echoes;
    traffic('1, '1);
    wait_core(300);
    echoes = partner_status[3].echo_blocks;
    pulse_core_reset(60.0);
    `WAIT_CORE_UNTIL(partner_status[3].echo_blocks != echoes, "for the first echo of partner 3")
    pulse_core_reset(12.0);
    #8;
    pulse_core_reset(12.0);
    wait_links_up("after a third core reset during the echoes of the first");
    wait_core(300);
    expect_resets_judged("after a third core reset during the echoes of the first");
    expect_answered("after a third core reset during the echoes of the first");
    drain("after a third core reset during the echoes of the first");
  endtask

  // REPEATED CORE RESETS AND THE EIGHT-BIT EPOCH
  // Every partner must have judged the unit's cleared flag and its epoch after its latest
  // core reset, so that a case cannot pass with the checks that matter left unrun.
  function automatic bit resets_judged();
    for (int p = 0; p < PORTS; p++)
      if (partner_status[p].flag_judged_reset != unit_core_resets
          || partner_status[p].epoch_checked_reset != unit_core_resets) return 0;
    return 1;
  endfunction

  function automatic void expect_resets_judged(string why);
    for (int p = 0; p < PORTS; p++)
      if (partner_status[p].flag_judged_reset != unit_core_resets
          || partner_status[p].epoch_checked_reset != unit_core_resets)
        fail($sformatf("partner %0d judged the unit's cleared flag at reset %0d and its epoch at reset %0d, of %0d resets, %s",
                       p, partner_status[p].flag_judged_reset, partner_status[p].epoch_checked_reset,
                       unit_core_resets, why));
  endfunction

  // Right after a core reset of the unit the partners still show the link up, until the
  // unit's first block reaches them, so the links are awaited only once each partner has
  // judged the unit's cleared flag.
  task automatic wait_resets_judged(string why);
    for (int waited = 0; waited < SETTLE_LIMIT && !resets_judged(); waited += 10) wait_core(10);
    expect_resets_judged(why);
  endtask

  // The first data frame that each partner takes after the unit's latest core reset and
  // after its own must have been judged, which needs traffic towards every partner.
  function automatic bit first_frames_judged();
    for (int p = 0; p < PORTS; p++)
      if (partner_status[p].frame_judged_reset != unit_core_resets
          || partner_status[p].frame_judged_own != partner_status[p].own_resets) return 0;
    return 1;
  endfunction

  task automatic wait_first_frames(string why);
    for (int waited = 0; waited < SETTLE_LIMIT && !first_frames_judged(); waited += 10) wait_core(10);
    for (int p = 0; p < PORTS; p++)
      if (partner_status[p].frame_judged_reset != unit_core_resets
          || partner_status[p].frame_judged_own != partner_status[p].own_resets)
        fail($sformatf("partner %0d judged no first data frame after unit core reset %0d and its own core reset %0d, %s",
                       p, unit_core_resets, partner_status[p].own_resets, why));
  endtask

  // Where no echo of an equal epoch can be in flight, the unit's flag may clear only once each
  // partner's echo of the latest reset has come round.
  function automatic void expect_answered(string why);
    for (int p = 0; p < PORTS; p++)
      if (partner_status[p].answered_reset != unit_core_resets)
        fail($sformatf("partner %0d: unit cleared its core_reset flag of reset %0d before our echo of that reset could reach it, %s",
                       p, unit_core_resets, why));
  endfunction

  task automatic end_case(string why, bit answered = 1);
    note($sformatf("waiting for the links %s", why));
    wait_resets_judged(why);
    if (answered) expect_answered(why);
    wait_links_up(why);
    wait_first_frames(why);
    wait_core(300);
    drain(why);
    traffic('1, '1);
    wait_core(200);
  endtask

  task automatic pulse_partner_reset(int port, real hold);
    partner_cfg[port].hold_reset = 1;
    #(hold);
    partner_cfg[port].hold_reset = 0;
  endtask

  // Port 3 has channels 40 words long, so that echoes stay in flight for over 100 ns.
  task automatic run_reset_epoch();
    int gaps [4] = '{8, 20, 11, 15};   // ns from the end of one reset to the next
    int echoes;
    int resets;
    int start;
    realtime last_end;
    logic [7:0] start_epoch;
    traffic('1, '1);
    wait_core(300);

    // FIVE UNIT RESETS, FOUR DURING THE ECHOES OF THE FIRST
    // With a one-bit epoch the third and fifth would be ended by those echoes. The last four
    // are 11 ns long and 8 to 20 ns apart. The router model wants the ready pin to settle for
    // 8 edges between resets, so no gap is shorter.
    echoes = partner_status[3].echo_blocks;
    pulse_core_reset(60.0);
    `WAIT_CORE_UNTIL(partner_status[3].echo_blocks != echoes, "for the first echo of partner 3")
    for (int i = 0; i < 4; i++) begin
      pulse_core_reset(11.0);
      last_end = $realtime;
      #(gaps[i]);
    end
    wait_resets_judged("after four core resets during the echoes of the first");
    if (partner_status[3].stale_echo_arrival <= last_end)
      fail("no echo of an earlier epoch reached the unit after its last core reset");
    end_case("after four core resets during the echoes of the first");

    // FIVE RESETS OF PARTNER 3, FOUR DURING THE UNIT'S ECHOES OF THE FIRST
    echoes = partner_status[3].echoes_received;
    resets = partner_status[3].own_resets;
    pulse_partner_reset(3, 50.0);
    `WAIT_CORE_UNTIL(partner_status[3].echoes_received != echoes, "for the unit's first echo to partner 3")
    for (int i = 0; i < 4; i++) begin
      pulse_partner_reset(3, 3.0);
      last_end = $realtime;
      #(gaps[i]);
    end
    wait_links_up("after four resets of partner 3 during the unit's echoes");
    if (partner_status[3].own_resets != resets + 5)
      fail($sformatf("partner 3 took %0d core resets, not 5", partner_status[3].own_resets - resets));
    if (partner_status[3].stale_echo_received <= last_end)
      fail("no echo of an earlier epoch of partner 3 reached it after its last core reset");
    end_case("after four resets of partner 3 during the unit's echoes");

    // THE UNIT AND EVERY PARTNER RESET TOGETHER, TWICE WITHIN A ROUND TRIP OF PORT 3
    for (int round = 0; round < 2; round++) begin
      #0.3;
      core_rst_n = 1'b0;
      unit_core_reset($realtime);
      for (int p = 0; p < PORTS; p++) partner_cfg[p].hold_reset = 1;
      #12;
      core_rst_n = 1'b1;
      for (int p = 0; p < PORTS; p++) partner_cfg[p].hold_reset = 0;
      #30;
    end
    end_case("after the unit and its partners were reset together twice");

    // RX AND TX RESETS OF PORT 3 DURING A CORE HANDSHAKE
    // In the unit's handshake they fall as partner 3 sends its first echo, 51 ns before the
    // echo can reach the unit. In partner 3's they fall 60 ns after its reset, once its first
    // flagged blocks have reached the unit, and partner 3 must still wait for its echo after
    // them.
    for (int side = 0; side < 4; side++) begin
      string name;
      name = $sformatf("%s reset of port 3 during the %s handshake", side % 2 == 0 ? "an rx" : "a tx",
                       side < 2 ? "unit's" : "partner's");
      if (side < 2) begin
        echoes = partner_status[3].echo_blocks;
        pulse_core_reset(30.0);
        `WAIT_CORE_UNTIL(partner_status[3].echo_blocks != echoes, "for the first echo of partner 3")
      end else begin
        pulse_partner_reset(3, 30.0);
        #60;
      end
      #0.2;
      if (side % 2 == 0) rx_rst_n[3] = 1'b0;
      else tx_rst_n[3] = 1'b0;
      #20;
      if (side % 2 == 0) @(posedge rx_clk[3]);
      else @(posedge tx_clk[3]);
      #0.1;
      if (side % 2 == 0) rx_rst_n[3] = 1'b1;
      else tx_rst_n[3] = 1'b1;
      if (side >= 2 && !partner_status[3].own_flag) fail($sformatf("partner 3's handshake ended before %s", name));
      end_case({"after ", name});
    end

    // 260 CORE RESETS OF THE UNIT
    // Most come one at a time, and partner 0 judges a block of each before the next. Every
    // tenth is the first of three 8 to 20 ns apart, which no block separates, away from the
    // wrap of the epoch from 255 to 0 so that the wrap is judged on its own.
    start = unit_core_resets;
    start_epoch = unit_epoch_seen(0);
    while (unit_core_resets - start < 260) begin
      int burst;
      burst = 1;
      if ((unit_core_resets - start) % 10 == 5 && unit_core_resets - start <= 257
          && partner_status[0].unit_epoch < 250)
        burst = 3;
      for (int i = 0; i < burst; i++) begin
        pulse_core_reset(11.0);
        if (i < burst - 1) #(gaps[i]);
      end
      `WAIT_CORE_UNTIL(partner_status[0].epoch_checked_reset == unit_core_resets, "for partner 0 to judge the unit's epoch")
    end
    note($sformatf("unit epoch %0d before 260 core resets and %0d after", start_epoch, unit_epoch_seen(0)));
    if (unit_epoch_seen(0) != start_epoch + 8'd4)
      fail($sformatf("unit epoch went from %0d to %0d in 260 core resets", start_epoch, unit_epoch_seen(0)));
    wait_resets_judged("after 260 core resets");
    expect_answered("after 260 core resets");
    wait_links_up("after 260 core resets");
    wait_core(300);
    drain("after 260 core resets");
  endtask

  function automatic logic [7:0] unit_epoch_seen(int port);
    return 8'(partner_status[port].unit_epoch);
  endfunction

  // A RELEASE 1.0 PARTNER ON PORT 3
  // Partner 3 sends a one-bit epoch and echo and no wide-epoch bit over channels 40 words
  // long, so the unit must compare bit 0 of its echo alone. The resets of either end come
  // one at a time, since that link keeps the release 1.0 restriction.
  task automatic run_reset_mixed();
    traffic('1, '1);
    wait_core(300);

    // UNIT CORE RESETS
    // After the third the epoch has high bits set, which a release 1.0 echo never carries.
    for (int i = 0; i < 3; i++) begin
      pulse_core_reset(40.0);
      end_case($sformatf("after core reset %0d of the unit", i + 1));
    end
    if (unit_epoch_seen(3) < 8'd2)
      fail($sformatf("unit epoch is %0d, so a compare of all eight bits would still match", unit_epoch_seen(3)));

    // PARTNER 3 CORE RESETS
    for (int i = 0; i < 2; i++) begin
      pulse_partner_reset(3, 50.0);
      end_case($sformatf("after core reset %0d of partner 3", i + 1));
    end

    // BOTH ENDS TOGETHER, THEN THE UNIT IN MID-PACKET
    #0.3;
    core_rst_n = 1'b0;
    unit_core_reset($realtime);
    partner_cfg[3].hold_reset = 1;
    #50;
    core_rst_n = 1'b1;
    partner_cfg[3].hold_reset = 0;
    end_case("after the unit and partner 3 were reset together");
    for (int p = 0; p < PORTS; p++) begin
      partner_cfg[p].length_min = 4;
      partner_cfg[p].length_max = 8;
      router_cfg[p].length_min = 4;
      router_cfg[p].length_max = 8;
    end
    wait_core(300);
    pulse_core_reset(20.0);
    wait_resets_judged("after a core reset of the unit in mid-packet");
    wait_links_up("after a core reset of the unit in mid-packet");
    wait_core(300);
    drain("after a core reset of the unit in mid-packet");
  endtask

  // CORE RESET PULSES AT THE MINIMUM
  // Each pulse falls 0.3 ns after a core edge. Held low for one core period, the shortest
  // that the interface allows, it holds the link logic in reset for three cycles. A narrow
  // pulse between two edges still clears both flops of the synchronizer and holds it for
  // two, as the bound of 767 cycles assumes. The next pulse of a burst falls just after the
  // first edge that samples the released synchronizer, so the link logic is released for
  // one cycle between them and the resets end four or three cycles apart.
  task automatic pulse_core_reset_short(bit narrow);
    @(posedge core_clk);
    #0.3;
    core_rst_n = 1'b0;
    unit_core_reset($realtime);
    #(narrow ? 0.4 * core_period : core_period);
    core_rst_n = 1'b1;
  endtask

  task automatic core_reset_burst(int count, bit narrow);
    for (int i = 0; i < count; i++) begin
      pulse_core_reset_short(narrow);
      if (i < count - 1) repeat (2) @(posedge core_clk);
    end
  endtask

  function automatic bit every_word_reached(int words_before [4]);
    for (int w = 0; w < 4; w++) if (echo_change_words[3][w] == words_before[w]) return 0;
    return 1;
  endfunction

  function automatic string pulse_name(bit narrow);
    return narrow ? "narrow" : "one-period";
  endfunction

  // BURSTS OF MINIMUM CORE RESETS
  // Every channel is 40 words long here. A reset in a burst ends long before the unit's first
  // training word could leave, about 20 ns after it, so no block of a reset inside a burst
  // reaches a partner.
  task automatic run_reset_burst();
    logic [7:0] start_epoch [PORTS];
    int echoes [PORTS];
    int aliased [PORTS];
    int words_before [4];
    int accepted;
    realtime last_end;
    traffic('1, '1);
    wait_core(300);

    // THE EPOCH COUNTS EVERY PULSE
    // 37 pulses of each width. A pulse that counted twice or not at all would leave the epoch
    // off by some amount, which the partners see in the unit's blocks after the burst.
    for (int narrow = 0; narrow < 2; narrow++) begin
      string why;
      why = $sformatf("after 37 %s core resets", pulse_name(narrow));
      for (int p = 0; p < PORTS; p++) start_epoch[p] = unit_epoch_seen(p);
      core_reset_burst(37, narrow);
      end_case(why);
      for (int p = 0; p < PORTS; p++)
        if (unit_epoch_seen(p) != start_epoch[p] + 8'd37)
          fail($sformatf("port %0d: unit epoch went from %0d to %0d %s", p, start_epoch[p], unit_epoch_seen(p), why));
    end

    // 256 PULSES WHILE THE PARTNERS ECHO THE RESET BEFORE THEM
    // Reset r is answered by every partner, and the burst starts as the first echo goes out.
    // The epoch comes back to e(r) and the partners go on echoing e(r) throughout, so the
    // unit may end the last reset on an echo sent before the burst. No frame has moved since
    // the partners answered r, so what the unit takes is still their current answer, which
    // the check of the first data frame judges.
    for (int narrow = 0; narrow < 2; narrow++) begin
      string why;
      why = $sformatf("after 256 %s core resets during the echoes of the reset before", pulse_name(narrow));
      for (int p = 0; p < PORTS; p++) echoes[p] = partner_status[p].echo_blocks;
      pulse_core_reset(40.0);
      for (int p = 0; p < PORTS; p++)
        `WAIT_CORE_UNTIL(partner_status[p].echo_blocks != echoes[p], "for every partner's first echo")
      for (int p = 0; p < PORTS; p++) begin
        start_epoch[p] = unit_epoch_seen(p);
        aliased[p] = partner_status[p].unanswered_clears;
      end
      core_reset_burst(256, narrow);
      for (int p = 0; p < PORTS; p++)
        if (partner_status[p].sent_agreed != {1'b1, start_epoch[p], 1'b1})
          fail($sformatf("partner %0d stopped echoing epoch %0d during the burst", p, start_epoch[p]));
      end_case(why, 0);
      for (int p = 0; p < PORTS; p++) begin
        if (unit_epoch_seen(p) != start_epoch[p])
          fail($sformatf("port %0d: unit epoch went from %0d to %0d %s", p, start_epoch[p], unit_epoch_seen(p), why));
        if (partner_status[p].unanswered_clears == aliased[p])
          fail($sformatf("partner %0d: the unit's flag waited for our echo of the last reset %s, so no echo sent before the burst was taken",
                         p, why));
      end
    end

    // 256 PULSES AFTER THE PARTNERS WENT UP ON THE ECHO
    // Each partner went up at the end of the block in which it agreed on the unit's cleared
    // flag, so its last two blocks still echo the unit's epoch with reset_seen set, and after
    // 256 pulses that epoch is back. Frames have moved since. The unit must drop the echo it
    // had agreed on with its reset and keep its flag set until each partner has answered the
    // flagged blocks of the last reset. The partners hold their answer back for 100 ns, as
    // tails that wait for queue space would, so that a flag cleared on any earlier block of
    // theirs comes back well before the answer could.
    wait_core(300);
    for (int p = 0; p < PORTS; p++) begin
      start_epoch[p] = unit_epoch_seen(p);
      if (partner_status[p].sent_agreed != {1'b1, start_epoch[p], 1'b1})
        fail($sformatf("partner %0d last agreed on echo fields %h before going up, not on an echo of epoch %0d",
                       p, partner_status[p].sent_agreed, start_epoch[p]));
    end
    for (int p = 0; p < PORTS; p++) partner_cfg[p].answer_hold = 100.0;
    core_reset_burst(256, 1);
    end_case("after 256 narrow core resets with the partners up", 1);
    for (int p = 0; p < PORTS; p++) partner_cfg[p].answer_hold = 0.0;
    for (int p = 0; p < PORTS; p++)
      if (unit_epoch_seen(p) != start_epoch[p])
        fail($sformatf("port %0d: unit epoch went from %0d to %0d in 256 core resets", p, start_epoch[p],
                       unit_epoch_seen(p)));

    // THE ECHO OF RESET r ARRIVES AFTER RESET r+1 HAS ENDED
    // Reset r+1 is a one-period pulse as the partners send their first echo of r, about 50 ns
    // before it reaches the unit. The unit agrees on the echo of r, which does not match, and
    // the echo of r+1 then replaces it while reset_seen stays set. The flag must clear on that.
    for (int p = 0; p < PORTS; p++) echoes[p] = partner_status[p].echo_blocks;
    pulse_core_reset(40.0);
    `WAIT_CORE_UNTIL(partner_status[3].echo_blocks != echoes[3], "for the first echo of partner 3")
    pulse_core_reset_short(0);
    last_end = $realtime;
    wait_resets_judged("after a core reset ended before the echo of the one before");
    for (int p = 0; p < PORTS; p++)
      if (partner_status[p].stale_echo_arrival <= last_end)
        fail($sformatf("partner %0d: no echo of the reset before reached the unit after the last one ended", p));
    end_case("after a core reset ended before the echo of the one before", 1);

    // TWO MORE RESETS WITHIN A ROUND TRIP OF THE LINK COMING UP
    // The steps that fail on a link with a release 1.0 end: reset r is answered, the links go
    // up, partner 3 accepts frames, and then two one-period pulses come while the partners'
    // echoes of e(r) are still on their way. Bit 0 of the epoch is back, but the other bits are
    // not, so those echoes must not end the last reset.
    pulse_core_reset(40.0);
    `WAIT_CORE_UNTIL(partner_status[3].flag_judged_reset == unit_core_resets, "for partner 3 to see the unit's flag clear")
    accepted = partner_status[3].expected_seq;
    `WAIT_CORE_UNTIL(partner_status[3].expected_seq != accepted, "for partner 3 to accept a frame")
    core_reset_burst(2, 0);
    end_case("after two more core resets within a round trip of the link coming up", 1);

    // PARTNER 3'S NEXT EPOCH AT EACH WORD OF THE UNIT'S BLOCK
    // Partner 3 is reset, and again 30 ns or a little more later, while the unit echoes the
    // first epoch with reset_seen set, until the blocks of the second have reached the unit at
    // each word of its own block. The gap grows by 0.45 link words a time, because the word
    // that they meet follows from the phases of three clocks. The first epoch of each pair
    // is odd, so the second differs from it in bit 0 and in bits 7 to 1, and an echo mixed
    // from the two names an epoch that partner 3 never sent or one older than the echo before.
    if (partner_status[3].epoch % 2 != 0) begin
      pulse_partner_reset(3, 30.0);
      end_case("after a core reset of partner 3");
    end
    // The sign-off harness builds the bench without the probe. There the eight first gaps are
    // run and the words that they reach are not judged.
    if (!echo_probe_bound)
      note("the echo word probe is not bound in this build, so the words at which the echo changed are not judged");
    for (int w = 0; w < 4; w++) words_before[w] = echo_change_words[3][w];
    for (int trial = 0; trial < 40 && (echo_probe_bound ? !every_word_reached(words_before) : trial < 8);
         trial++) begin
      string why;
      why = $sformatf("after two core resets of partner 3, %0.2f ns apart", 30.0 + trial * 0.45 * LINK_PERIOD);
      pulse_partner_reset(3, 30.0);
      #(30.0 + trial * 0.45 * LINK_PERIOD);
      pulse_partner_reset(3, 3.0);
      wait_links_up(why);
      wait_first_frames(why);
      wait_core(100);
    end
    if (echo_probe_bound) begin
      note($sformatf("partner 3's next epoch reached the unit's echo at block words 0 to 3: %0d %0d %0d %0d",
                     echo_change_words[3][0] - words_before[0], echo_change_words[3][1] - words_before[1],
                     echo_change_words[3][2] - words_before[2], echo_change_words[3][3] - words_before[3]));
      for (int w = 0; w < 4; w++)
        if (echo_change_words[3][w] == words_before[w])
          fail($sformatf("partner 3's next epoch never reached the unit's echo at word %0d of its block", w));
    end
    drain("after the core resets of partner 3");
  endtask

  // A THIRD CORE RESET ON A MIXED LINK
  // Partner 3 acts as a release 1.0 end. The unit's reset r is answered, its flag clears, it
  // goes up and its first data frame to partner 3 leaves the pins. Partner 3 goes up on the
  // unit's last blocks and accepts that frame, and until then it echoes bit 0 of e(r) with its
  // expected sequence from before the frame. The unit takes two one-period pulses while those
  // echoes are still in the channel. Bit 0 of the epoch is back at its value after r, and the
  // unit takes them as the answer, with partner 3's expected sequence and counts from before
  // the frame. The specification keeps this restriction of release 1.0 on a mixed link, so the
  // run fails at partner 3's check of the unit's first data frame and stands as a miss. Partner
  // 3 sends no flits, because those the unit takes after the stale echo would fail the
  // scoreboard first.
  task automatic run_reset_mixed_third();
    int accepted;
    int aliased;
    traffic(4'b0111, '1);
    wait_core(300);
    pulse_core_reset(40.0);

    // The pulses follow the unit's frame at its pins, not partner 3's acceptance of it, because
    // after the third reset the receiver searches the lanes again and then needs two echoes,
    // which do not fit in the echoes still in the channel once the frame has arrived. Partner 3
    // then meets the unit's cleared flag of r only after the pulses and does not judge it.
    wait_unit_data_frame(3, "after the unit's first core reset on the mixed link");
    accepted = partner_status[3].expected_seq;
    aliased = partner_status[3].unanswered_clears;
    core_reset_burst(2, 0);
    `WAIT_CORE_UNTIL(partner_status[3].expected_seq != accepted, "for partner 3 to accept the unit's frame from before the pulses")

    wait_resets_judged("after two more core resets within a round trip on the mixed link");
    wait_links_up("after two more core resets within a round trip on the mixed link");
    wait_first_frames("after two more core resets within a round trip on the mixed link");
    if (partner_status[3].unanswered_clears == aliased)
      fail("partner 3: the unit's flag waited for our echo of its third reset, so the run missed the stale echo");
    wait_core(300);
    drain("after two more core resets within a round trip on the mixed link");
  endtask

  // NEXT DATA FRAME AT THE UNIT'S PINS
  // Sampled on the edge at which the channel takes the pins. A word closes a frame when it and
  // the four before it are frame words and it carries their CRC.
  task automatic wait_unit_data_frame(int port, string why);
    word_t recent [5];
    int words;
    int waited;
    bit found;
    words = 0;
    found = 0;
    for (waited = 0; waited < 2000 && !found; waited++) begin
      @(posedge tx_fclk[port][0]);
      if (tx_valid[port] !== 4'hF) continue;
      for (int i = 0; i < 4; i++) recent[i] = recent[i+1];
      recent[4] = tx_data[port];
      words = training_word(tx_data[port]) ? 0 : words + 1;
      found = words >= 5 && recent[4][CW_SLOTS_LO +: 4] != '0
              && frame_crc(recent[0], recent[1], recent[2], recent[3], recent[4]) == recent[4][CW_CRC_LO +: 32];
    end
    if (!found) fail($sformatf("port %0d: no data frame at the unit's pins %s", port, why));
  endtask

  // RX AND TX RESETS ALONE
  task automatic run_reset_phy();
    int held;
    int held_before [NUM_VC];
    traffic('1, '1);
    wait_core(300);

    // An rx reset takes the unit's receiver out of alignment, so its blocks bring the partner
    // down. After a tx reset alone the unit's receiver stays aligned, the partner stays in data
    // mode, and the unit must go up on the partner's next control word.
    for (int p = 0; p < PORTS; p++) begin
      for (int side = 0; side < 2; side++) begin
        int ups;
        int training;
        ups = partner_status[p].link_ups;
        training = partner_status[p].training_in_data;
        #0.2;
        if (side == 0) rx_rst_n[p] = 1'b0;
        else tx_rst_n[p] = 1'b0;
        if (side == 0) lanes_quiet[p] = 1'b1;
        #40;
        if (side == 0) @(posedge rx_clk[p]);
        else @(posedge tx_clk[p]);
        #0.1;
        if (side == 0) rx_rst_n[p] = 1'b1;
        else tx_rst_n[p] = 1'b1;
        if (side == 0) begin
          mark_link(p);
          lanes_open_at[p] = $realtime;
        end

        // The lanes carry the probe from rx edge 2 on ports 0 and 2, the first edge that may
        // take a word, and from rx edge 1 on ports 1 and 3.
        if (side == 0) begin
          lane_word_at(p, 0, 2 - p % 2);
          expect_lane_word(p, p % 2 == 0, "the rx reset");
        end
        wait_core(100);
        if (side == 0) expect_rx_link_up(p, "after its rx reset");
        wait_links_up($sformatf("after the %s reset of port %0d", side == 0 ? "rx" : "tx", p));
        if (side == 0 && partner_status[p].link_ups == ups)
          fail($sformatf("partner %0d did not retrain after the unit's rx reset", p));
        if (side == 1 && partner_status[p].link_ups != ups)
          fail($sformatf("partner %0d left data mode after the unit's tx reset", p));
        if (partner_status[p].training_in_data == training)
          fail($sformatf("port %0d sent no training after its %s reset", p, side == 0 ? "rx" : "tx"));
        wait_core(150);
      end
    end

    // PARTNER TX RESET ALONE
    // The partner's transmitter drops to training with its receiver aligned. The unit stays in
    // data mode, and the partner goes up on its first good control word.
    for (int p = 0; p < PORTS; p++) begin
      int ups;
      int training;
      ups = partner_status[p].control_ups;
      training = partner_status[p].training_in_data;
      partner_cfg[p].retrain = 1;
      wait_core(100);
      wait_links_up($sformatf("after partner %0d's tx reset", p));
      if (partner_status[p].control_ups != ups + 1)
        fail($sformatf("partner %0d did not go up on a control word after its tx reset", p));
      if (partner_status[p].training_in_data != training)
        fail($sformatf("port %0d went back to training on its partner's aligned blocks", p));
      wait_core(100);
    end

    // RX RESET WITH A FULL VC QUEUE
    // With the routers stalled, partner 3 fills port 3's queue, and no freed count changes
    // across the rx reset. The partner keeps its sent counts and takes the freed counts of the
    // unit's blocks, so what it holds outstanding must not change, and every entry must come
    // back once the routers drain.
    drain("before the rx reset with a full queue");
    for (int p = 0; p < PORTS; p++) router_cfg[p].drain_stall = 1;
    traffic(4'b1000, 0);
    `WAIT_CORE_UNTIL(partner_outstanding(3) >= VCQ_DEPTH - NUM_VC,
                     "for port 3's queue to fill")
    wait_core(100);
    traffic(0, 0);
    wait_core(100);
    held = 0;
    for (int vc = 0; vc < NUM_VC; vc++) begin
      held_before[vc] = partner_status[3].outstanding[vc];
      held += held_before[vc];
    end
    #0.2;
    rx_rst_n[3] = 1'b0;
    #40;
    @(posedge rx_clk[3]);
    #0.1;
    rx_rst_n[3] = 1'b1;
    mark_link(3);
    lanes_open_at[3] = $realtime;
    wait_core(100);
    expect_rx_link_up(3, "after its rx reset with the queue full");
    wait_core(100);
    for (int vc = 0; vc < NUM_VC; vc++)
      if (partner_status[3].outstanding[vc] != held_before[vc])
        fail($sformatf("partner 3 holds %0d flits of VC %0d outstanding after the rx reset, %0d before", 
                       partner_status[3].outstanding[vc], vc, held_before[vc]));
    note($sformatf("port 3 queue held %0d flits across its rx reset", held));
    for (int p = 0; p < PORTS; p++) router_cfg[p].drain_stall = 0;
    drain("after the rx reset with a full queue");
    traffic('1, '1);
    // A LONG TX RESET UNDER A SHORT REPLAY TIMEOUT
    // The timer must stay at zero while the link is down, so no replay counts during the hold.
    write_port(1, REG_CONTROL, 64);
    clear_port_counter(1, REG_TIMER_REPLAYS);
    #0.2;
    tx_rst_n[1] = 1'b0;
    #600;
    @(posedge tx_clk[1]);
    #0.1;
    tx_rst_n[1] = 1'b1;
    wait_links_up("after the long tx reset of port 1");
    expect_port(1, REG_TIMER_REPLAYS, 0, "TIMER_REPLAYS");
    write_port(1, REG_CONTROL, REPLAY_TIMEOUT_RESET);

    // ONE VC IDLE AFTER A TX RESET
    // The credit field goes round every VC, so the count of the idle one must still come home.
    for (int p = 0; p < PORTS; p++) begin
      partner_cfg[p].vc_mask = 1 << (NUM_VC - 1);
      router_cfg[p].vc_mask = 1 << (NUM_VC - 1);
    end
    #0.2;
    tx_rst_n[2] = 1'b0;
    #40;
    @(posedge tx_clk[2]);
    #0.1;
    tx_rst_n[2] = 1'b1;
    wait_links_up("after the tx reset of port 2");
    wait_core(300);
    drain("after the PHY resets");

    // A reset cuts a frame only before training words, so no port may count a bad CRC. Frames
    // behind the expected sequence are legal here, because a partner replays from the sequence
    // in the unit's last block, which can trail the frames that were still arriving.
    for (int p = 0; p < PORTS; p++) expect_port(p, REG_CRC_ERRORS, 0, "CRC_ERRORS");
  endtask

  // RX RESET WITH FRAMES BEHIND THE PROBE
  // Each port takes the probe at rx edge 2 after an rx reset in mid-traffic. The partner goes up
  // on the unit's aligned blocks while the lanes are quiet, and they open on one of its frames,
  // so the first words that the receive FIFO passes on after the reset are frame words. A word
  // read twice or left from before the reset shifts the framing of every later frame. No port
  // may count a bad CRC.
  task automatic run_rx_reset_frames();
    traffic('1, '1);
    wait_core(300);
    for (int p = 0; p < PORTS; p++) clear_port_counter(p, REG_CRC_ERRORS);

    for (int p = 0; p < PORTS; p++) begin
      rx_reset_alone(p, 1);
      lane_word_at(p, 0, 2);
      expect_lane_word(p, 1, "the rx reset with frames behind the probe");
      wait_core(100);
      expect_rx_link_up(p, "after its rx reset with frames behind the probe");
      if (partner_frame_at[p] - lanes_open_at[p] > LINK_PERIOD)
        fail($sformatf("port %0d: the lanes opened on the partner's training, not on a frame", p));
      wait_core(150);
      expect_port(p, REG_CRC_ERRORS, 0, "CRC_ERRORS");
    end

    drain("after the rx resets with frames behind the probe");
  endtask

  // RING RESET IN MID-ACCESS
  task automatic run_reset_ring();
    logic [31:0] value;
    bit seen;
    traffic('1, '1);
    write_port(2, REG_CONTROL, 300);
    expect_port(2, REG_CONTROL, 300, "CONTROL");

    // RESET DURING A WRITE, AND A REQUEST INSIDE THE RESET
    ring.issue(RING_WRITE, 3, REG_CONTROL, 500);
    repeat (3) @(posedge ring_clk);
    #1.3;
    ring_rst_n = 1'b0;
    ring.await(seen, 2);
    ring.issue(RING_WRITE, 4, REG_CONTROL, 32'h155);
    ring.await(seen, 8);
    if (seen) fail("ring answered a request made during the ring reset");
    @(posedge ring_clk);
    #1.0;
    ring_rst_n = 1'b1;

    // FIRST REQUEST AFTER THE RESET
    // Edge 1 is the first ring edge to sample the pin high. A request held at edge 4 must be
    // ignored and the one held at edge 5 served.
    repeat (3) @(posedge ring_clk);
    #1.0;
    ring.issue_pair({RING_READ, 4'd4, 8'(REG_ID), 32'd0}, RING_READ, 3, REG_CONTROL);
    ring.finish(RING_READ, 3, REG_CONTROL, value);
    if (value !== 300 && value !== 500) fail($sformatf("CONTROL after an aborted write reads %0d", value));
    write_port(2, REG_CONTROL, 500);
    expect_port(2, REG_CONTROL, 500, "CONTROL");
    expect_port(3, REG_CONTROL, REPLAY_TIMEOUT_RESET, "CONTROL");
    expect_top(TOP_REG_ID, TOP_ID, "ID");
    for (int p = 0; p < PORTS; p++) expect_port(p, REG_ID, PORT_ID, "ID");
    ring.pass_through(6);
    wait_core(300);
    drain("after the ring reset");
    write_port(2, REG_CONTROL, REPLAY_TIMEOUT_RESET);
  endtask

  // LANE FAULTS AND REALIGNMENT
  // Every channel is 40 words long, so that the partner's training after an rx reset lasts two
  // channel delays beyond the unit's alignment.
  localparam int DROPPED_WORDS = 20;
  localparam int REALIGN_CYCLES = 400;

  task automatic rx_reset_alone(int port, bit quiet);
    #0.2;
    rx_rst_n[port] = 1'b0;
    if (quiet) lanes_quiet[port] = 1'b1;
    #40;
    @(posedge rx_clk[port]);
    #0.1;
    rx_rst_n[port] = 1'b1;
    mark_link(port);
    lanes_open_at[port] = $realtime;
  endtask

  task automatic run_lane_faults();
    int ups [PORTS];
    traffic('1, '1);
    wait_core(600);

    // ONE LANE BEYOND THE DESKEW BUFFER
    // On port p every lane but lane p loses its valid bit for 20 words, so lane p runs ahead of
    // the others by more than its deskew buffer of 12 words. The receiver must drop alignment
    // when that buffer overflows, before any word that mixes lanes reaches the link layer, and
    // the partner must retrain. No frame may then fail its CRC.
    for (int p = 0; p < PORTS; p++) begin
      ups[p] = partner_status[p].link_ups;
      lanes_dropped[p] = 4'hF & ~(4'b1 << p);
    end
    #(DROPPED_WORDS * LINK_PERIOD);
    for (int p = 0; p < PORTS; p++) lanes_dropped[p] = '0;
    wait_core(100);
    wait_links_up("after one lane ran beyond its deskew buffer");
    for (int p = 0; p < PORTS; p++)
      if (partner_status[p].link_ups == ups[p])
        fail($sformatf("partner %0d did not retrain after lane %0d ran beyond its deskew buffer", p, p));
    wait_core(300);
    for (int p = 0; p < PORTS; p++) expect_port(p, REG_CRC_ERRORS, 0, "CRC_ERRORS");

    // FIRST LANE WORD AT THE OTHER EDGE
    // reset_phy starts the probe at rx edge 2 on ports 0 and 2, where its first word is taken,
    // and at edge 1 on ports 1 and 3, where it is not. Here the edges are swapped, so that every
    // port's receive FIFO restarts on a word that it takes while its entries still hold frame
    // words from before the reset. Those must not reach the link layer. Five stale words in a
    // row fail their CRC there unless they happen to form a whole frame, so each port is reset
    // twice, at another frame phase.
    for (int round = 0; round < 2; round++)
      for (int p = 0; p < PORTS; p++) begin
        #((2 * round + p) * LINK_PERIOD);
        rx_reset_alone(p, 1);
        lane_word_at(p, 0, 1 + p % 2);
        expect_lane_word(p, p % 2 == 1, "the rx reset");
        wait_core(100);
        expect_rx_link_up(p, "after its rx reset, word at the other edge");
        wait_core(150);
      end
    for (int p = 0; p < PORTS; p++) expect_port(p, REG_CRC_ERRORS, 0, "CRC_ERRORS");

    // SKEW CHANGE DURING TRAINING
    // After an rx reset the receiver aligns on the partner's blocks. Once the unit's blocks show
    // it aligned, lane p of the channel moves one word later, which leaves the lanes misaligned.
    // An aligned receiver keeps its lanes until the link side asks it to realign, so the mixed
    // words count as bad frames, and after 16 of them, about 100 words, the receiver must search
    // again and show rx_aligned clear in the unit's blocks. The link must then come back up.
    for (int p = 0; p < PORTS; p++) begin
      int waited;
      rx_reset_alone(p, 0);
      `WAIT_CORE_UNTIL(unit_aligned_at[p] != 0.0, $sformatf("for port %0d to align after its rx reset", p))
      channel_cfg[TO_UNIT][p].skew[p] = 1;
      unaligned_blocks[p] = 0;
      unaligned_peak[p] = 0;
      waited = 0;
      while (unaligned_peak[p] == 0 && waited < REALIGN_CYCLES) begin
        wait_core(1);
        waited++;
      end
      if (unaligned_peak[p] == 0)
        fail($sformatf("port %0d: no unit block with rx_aligned clear within %0d core cycles of a skew change of one word",
                       p, REALIGN_CYCLES));
      note($sformatf("port %0d: unit searched again %0d core cycles after the skew change", p, waited));
      wait_links_up($sformatf("after a skew change on port %0d during training", p));
      wait_core(150);
    end
    drain("after the lane faults");
  endtask

  // FIRST FLIT AFTER THE COUNTS LOAD
  // The unit loads its sent and freed counts from the partner's block once the second echo of
  // its core reset has come in, and its transmit queue must not choose a flit until its
  // occupancy registers hold the loaded counts, two cycles later. With every far queue full on
  // one VC across the reset, a router flit on that VC enters the queue in those cycles.
  // The load comes 7 or 8 core cycles after the first core edge that follows the echo's last
  // word at the pins by four words, and a router flit let in after core edge E is in the queue
  // from cycle E + 6. Ports 0 and 2 aim at the seventh cycle and ports 1 and 3 at the eighth,
  // so either delay puts the flit into the three cycles from the load on. Nothing at the pins
  // shows the load, so the aim rests on the depth of the receive path.
  task automatic release_flit_after_echo(int port, int vc);
    realtime echo_end;
    `WAIT_CORE_UNTIL(echo_pair_at[port] != 0.0, $sformatf("for two echoes of the unit's reset on port %0d", port))
    echo_end = echo_pair_at[port];
    if ($realtime < echo_end + 4 * LINK_PERIOD) #(echo_end + 4 * LINK_PERIOD - $realtime);
    @(posedge core_clk);
    repeat (2 + port % 2) @(posedge core_clk);
    #0.1;
    router_cfg[port].vc_mask = 1 << vc;
    router_cfg[port].length_min = 1;
    router_cfg[port].length_max = 1;
    router_cfg[port].budget = 1;
    router_cfg[port].traffic = 1;
  endtask

  task automatic run_reset_counts();
    int vc;
    vc = NUM_VC - 1;

    // FAR QUEUES FULL ON ONE VC
    // Each router sends just enough one-flit packets to fill the far queue and its transmit
    // queue behind it, so that none is left waiting at the router when the reset comes.
    for (int p = 0; p < PORTS; p++) begin
      partner_cfg[p].free_stall = 1;
      router_cfg[p].vc_mask = 1 << vc;
      router_cfg[p].length_max = 1;
      router_cfg[p].budget = VCQ_RESERVED + POOL_SHARED + TXQ_DEPTH;
    end
    traffic(0, '1);
    `WAIT_CORE_UNTIL(partner_status[0].queue_now[vc] == VCQ_RESERVED + POOL_SHARED
                     && partner_status[1].queue_now[vc] == VCQ_RESERVED + POOL_SHARED
                     && partner_status[2].queue_now[vc] == VCQ_RESERVED + POOL_SHARED
                     && partner_status[3].queue_now[vc] == VCQ_RESERVED + POOL_SHARED
                     && router_status[0].idle && router_status[1].idle && router_status[2].idle
                     && router_status[3].idle,
                     "for every far queue to fill on one VC")
    traffic(0, 0);
    wait_core(50);

    // CORE RESET, THEN ONE FLIT IN THE LOAD WINDOW
    // The flit must wait for the partner's frees, which stay stalled until every link is up, so
    // a partner that takes it earlier reports its queue overrun.
    for (int p = 0; p < PORTS; p++) mark_link(p);
    pulse_core_reset(60.0);
    fork
      release_flit_after_echo(0, vc);
      release_flit_after_echo(1, vc);
      release_flit_after_echo(2, vc);
      release_flit_after_echo(3, vc);
    join
    wait_links_up("after a core reset with every far queue full");
    wait_core(300);
    for (int p = 0; p < PORTS; p++)
      if (partner_status[p].queue_now[vc] != VCQ_RESERVED + POOL_SHARED)
        fail($sformatf("partner %0d holds %0d flits of VC %0d with its frees stalled", p,
                       partner_status[p].queue_now[vc], vc));
    for (int p = 0; p < PORTS; p++) partner_cfg[p].free_stall = 0;
    drain("after the flits held back by full far queues");
    for (int p = 0; p < PORTS; p++) begin
      router_cfg[p].vc_mask = (1 << NUM_VC) - 1;
      router_cfg[p].length_max = 4;
      router_cfg[p].budget = -1;
    end
  endtask

  // COUNTERS AT SATURATION
  // Not one of the regular runs. At 58.8 flits per 100 core cycles a link needs 111,456 cycles,
  // or 105 us, to count 65,535 flits, so every link streams both ways for 115,000 cycles. Each
  // flit counter must then read 0xFFFF and keep it, and count again from zero once cleared.
  localparam int SATURATION_CYCLES = 115000;

  task automatic run_counter_saturation();
    traffic('1, '1);
    wait_core(SATURATION_CYCLES);
    drain("after the long stream");
    for (int p = 0; p < PORTS; p++)
      if (partner_status[p].delivered <= 16'hFFFF || partner_status[p].first_sent <= 16'hFFFF)
        fail($sformatf("port %0d carried only %0d and %0d flits, too few to saturate its counters", p,
                       partner_status[p].delivered, partner_status[p].first_sent));
    expect_flit_counts(0);
    wait_core(500);
    expect_flit_counts(1);
    for (int p = 0; p < PORTS; p++) begin
      clear_port_counter(p, REG_FLITS_TX);
      expect_port(p, REG_FLITS_TX, 0, "FLITS_TX after a clear");
    end
  endtask

  // ROUTER MODEL CONTROLS
  // The router models sit in a generate loop, so the port picks the instance here.
  function automatic void request_ready_drop(int port, int cycles);
    case (port)
      0: g_port[0].router.drop_request = cycles;
      1: g_port[1].router.drop_request = cycles;
      2: g_port[2].router.drop_request = cycles;
      default: g_port[3].router.drop_request = cycles;
    endcase
  endfunction

  function automatic int router_packet(int port, int vc, int length);
    case (port)
      0: return g_port[0].router.add_packet(vc, length);
      1: return g_port[1].router.add_packet(vc, length);
      2: return g_port[2].router.add_packet(vc, length);
      default: return g_port[3].router.add_packet(vc, length);
    endcase
  endfunction

  function automatic int router_waiting(int port, int vc);
    case (port)
      0: return g_port[0].router.waiting_flits(vc);
      1: return g_port[1].router.waiting_flits(vc);
      2: return g_port[2].router.waiting_flits(vc);
      default: return g_port[3].router.waiting_flits(vc);
    endcase
  endfunction

  // SHORT ROUTER READY DROPS
  // Every partner streams to every router output, so each output's read pipeline holds flits
  // whenever its router lowers ready. Router R drops ready for 1 to 10 cycles at a phase that
  // moves from trial to trial, first with the routers silent and then with them sending too,
  // so that credits flow back as well. The router model fails any flit or credit in a cycle
  // with link_up low and any flit without a credit of the current up period.
  task automatic run_router_drop();
    int busy;
    int trials;
    busy = 0;
    trials = 0;
    for (int round = 0; round < 2; round++) begin
      traffic('1, round == 0 ? 0 : '1);
      wait_core(300);
      for (int cycles = 1; cycles <= 10; cycles++)
        for (int port = 0; port < PORTS; port++) begin
          int received;
          wait_core(30 + 3 * cycles + port);
          received = router_status[port].received;
          wait_core(12);
          if (router_status[port].received != received) busy++;
          request_ready_drop(port, cycles);
          `WAIT_CORE_UNTIL(rtr_ready_in[port] === 1'b0, $sformatf("for router %0d to lower ready", port))
          `WAIT_CORE_UNTIL(rtr_ready_in[port] === 1'b1, $sformatf("for router %0d to raise ready", port))
          trials++;
        end
      drain($sformatf("after the short router ready drops, round %0d", round));
    end
    note($sformatf("%0d timed ready drops, %0d of them with flits arriving just before", trials, busy));
    if (busy * 4 < trials * 3) fail($sformatf("only %0d of %0d ready drops met a stream of flits", busy, trials));
  endtask

  // CREDIT RESTART AFTER SHORT READY DROPS
  // Every router streams packets on all its VCs into the unit, and link R carries them to a
  // partner that frees as usual. Between its packets the router drops ready for 1 to 7 cycles.
  // After every other drop it sends nothing until the transmit queue has drained, so each VC
  // must come to rest at exactly 8 credits, and the router model fails a ninth at once. After
  // the others it goes on streaming and spends what it was given, and a flit that this loses
  // in the queue fails at the partner.
  localparam int RESTART_WAIT = 600;

  task automatic restart_trials(int port);
    for (int cycles = 1; cycles <= 7; cycles++)
      for (int trial = 0; trial < 4; trial++) begin
        wait_core(40 + 5 * trial + 2 * port);
        request_ready_drop(port, cycles);
        `WAIT_CORE_UNTIL(rtr_ready_in[port] === 1'b0, $sformatf("for router %0d to lower ready", port))
        `WAIT_CORE_UNTIL(rtr_ready_in[port] === 1'b1, $sformatf("for router %0d to raise ready", port))
        if (trial % 2 == 0) begin
          bit home;
          #0.1;
          router_cfg[port].send_percent = 0;
          home = 0;
          for (int waited = 0; waited < RESTART_WAIT && !home; waited++) begin
            wait_core(1);
            home = 1;
            for (int vc = 0; vc < NUM_VC; vc++) if (router_status[port].credits[vc] != TXQ_DEPTH) home = 0;
          end
          if (!home)
            for (int vc = 0; vc < NUM_VC; vc++)
              if (router_status[port].credits[vc] != TXQ_DEPTH)
                fail($sformatf("router %0d: VC %0d holds %0d credits once the transmit queue drained after a drop of %0d cycles",
                               port, vc, router_status[port].credits[vc], cycles));
          router_cfg[port].send_percent = 100;
        end
      end
  endtask

  task automatic run_credit_restart();
    traffic(0, '1);
    wait_core(300);
    fork
      restart_trials(0);
      restart_trials(1);
      restart_trials(2);
      restart_trials(3);
    join
    drain("after the credit restarts");
    for (int p = 0; p < PORTS; p++)
      if (router_status[p].ready_drops != 28)
        fail($sformatf("router %0d dropped ready %0d times, not 28", p, router_status[p].ready_drops));
  endtask

  // THE PACKETS BEHIND A CUT PACKET
  // Partner p stops freeing its queue, and router p sends one long packet on VC v. The unit
  // fills the far queue's reserved and shared entries and its own transmit queue with it, and
  // the last 1 to 3 flits stay at the router, with a 3-flit and a 2-flit packet behind them.
  // Every partner then takes a core reset, and each router holds its flits back for 18 to 49
  // ns after the reset began, one delay per port and round, so that the rest of the long
  // packet reaches the unit at every phase of its answer to the reset. The unit must discard
  // that rest, tail included, and deliver both packets behind it. They were sent inside the
  // partner's reset window, where the scoreboard takes every flit as lossable, and a late one
  // can come after that window has closed. Once the router has sent them, the rest of the long
  // packet is made lossable and the two packets required.
  localparam int CUT_ROUNDS = 8;

  function automatic int mark_packet(int stream, int vc, int packet, bit lossable);
    int count = 0;
    foreach (expected[stream][vc][i])
      if (expected[stream][vc][i].packet == packet) begin
        expected[stream][vc][i].lossable = lossable;
        count++;
      end
    return count;
  endfunction

  task automatic run_cut_packet_reset();
    int vc [PORTS];
    int rest [PORTS];
    int delay [PORTS];
    int cut [PORTS];
    int behind [PORTS][2];
    int delivered_before [PORTS];
    realtime start;
    for (int round = 0; round < CUT_ROUNDS; round++) begin
      string why;
      why = $sformatf("in round %0d of cut packets", round);

      // LONG PACKET AGAINST A STALLED FAR QUEUE
      for (int p = 0; p < PORTS; p++) begin
        vc[p] = (round + p) % NUM_VC;
        rest[p] = 1 + (round + p) % 3;
        delay[p] = 18 + round * PORTS + p;
        partner_cfg[p].free_stall = 1;
        cut[p] = router_packet(p, vc[p], VCQ_RESERVED + POOL_SHARED + TXQ_DEPTH + rest[p]);
      end
      `WAIT_CORE_UNTIL(partner_status[0].queue_now[vc[0]] == VCQ_RESERVED + POOL_SHARED
                       && partner_status[1].queue_now[vc[1]] == VCQ_RESERVED + POOL_SHARED
                       && partner_status[2].queue_now[vc[2]] == VCQ_RESERVED + POOL_SHARED
                       && partner_status[3].queue_now[vc[3]] == VCQ_RESERVED + POOL_SHARED,
                       {"for every far queue to fill ", why})
      wait_core(100);
      for (int p = 0; p < PORTS; p++) begin
        if (router_waiting(p, vc[p]) != rest[p])
          fail($sformatf("router %0d keeps %0d flits of its long packet, not %0d, %s", p, router_waiting(p, vc[p]),
                         rest[p], why));
        router_cfg[p].send_percent = 0;
        behind[p][0] = router_packet(p, vc[p], 3);
        behind[p][1] = router_packet(p, vc[p], 2);
        delivered_before[p] = partner_status[p].delivered;
      end

      // PARTNER RESETS, ROUTERS RELEASE LATER
      start = $realtime;
      for (int p = 0; p < PORTS; p++) partner_cfg[p].hold_reset = 1;
      #3;
      for (int p = 0; p < PORTS; p++) partner_cfg[p].hold_reset = 0;
      for (int p = 0; p < PORTS; p++) begin
        #(start + delay[p] - $realtime);
        router_cfg[p].send_percent = 100;
      end
      `WAIT_CORE_UNTIL(router_status[0].idle && router_status[1].idle && router_status[2].idle && router_status[3].idle,
                       {"for the routers to send the rest ", why})
      for (int p = 0; p < PORTS; p++) begin
        void'(mark_packet(DOWN + p, vc[p], cut[p], 1));
        for (int i = 0; i < 2; i++)
          if (mark_packet(DOWN + p, vc[p], behind[p][i], 0) != 3 - i)
            fail($sformatf("partner %0d took flits of packet %0d before they could be made required, %s", p,
                           behind[p][i], why));
      end

      // BOTH PACKETS ARRIVE
      wait_links_up({"after the partners' resets ", why});
      for (int p = 0; p < PORTS; p++) partner_cfg[p].free_stall = 0;
      settle({"after the partners' resets ", why});
      for (int p = 0; p < PORTS; p++)
        if (partner_status[p].delivered - delivered_before[p] != 5)
          fail($sformatf("partner %0d got %0d flits after its reset, not the 5 of the two packets behind the cut one, %s",
                         p, partner_status[p].delivered - delivered_before[p], why));
    end
  endtask

  // ONE FULL VC AFTER THE UNIT'S CORE RESET
  // Each partner stops freeing its queue while its router sends one-flit packets on VC a,
  // until the far queue holds the reserved and shared entries of a and the transmit queue is
  // full behind them. The unit's core reset pin is then held low for 2 to 11 cycles, and each
  // router queues 20 one-flit packets on a and 20 on another VC b while the partners still
  // free nothing. VC b keeps its reserved entries at the far end, so that many of its flits
  // must go out while a waits.
  localparam int RESERVE_WAIT = 2000;   // core cycles from link up, far beyond the unit's own latency

  task automatic run_vc_reserve_reset();
    int a [PORTS];
    int b [PORTS];
    for (int cycles = 2; cycles <= 11; cycles++) begin
      string why;
      bit moved;
      why = $sformatf("after a core reset of %0d cycles with VC a full at the far end", cycles);

      // FAR QUEUES FULL ON VC a
      for (int p = 0; p < PORTS; p++) begin
        a[p] = (p + cycles) % NUM_VC;
        b[p] = (a[p] + 1 + (p + cycles / 2) % (NUM_VC - 1)) % NUM_VC;
        partner_cfg[p].free_stall = 1;
        router_cfg[p].vc_mask = 1 << a[p];
        router_cfg[p].length_min = 1;
        router_cfg[p].length_max = 1;
        router_cfg[p].budget = VCQ_RESERVED + POOL_SHARED + TXQ_DEPTH;
      end
      traffic(0, '1);
      `WAIT_CORE_UNTIL(partner_status[0].queue_now[a[0]] == VCQ_RESERVED + POOL_SHARED
                       && partner_status[1].queue_now[a[1]] == VCQ_RESERVED + POOL_SHARED
                       && partner_status[2].queue_now[a[2]] == VCQ_RESERVED + POOL_SHARED
                       && partner_status[3].queue_now[a[3]] == VCQ_RESERVED + POOL_SHARED
                       && router_status[0].idle && router_status[1].idle && router_status[2].idle
                       && router_status[3].idle,
                       "for every far queue to fill on VC a")
      traffic(0, 0);
      wait_core(50);

      // CORE RESET, THEN BOTH VCS
      @(posedge core_clk);
      pulse_core_reset(cycles * core_period);
      for (int p = 0; p < PORTS; p++)
        for (int i = 0; i < 20; i++) begin
          void'(router_packet(p, a[p], 1));
          void'(router_packet(p, b[p], 1));
        end
      wait_links_up(why);
      moved = 0;
      for (int waited = 0; waited < RESERVE_WAIT && !moved; waited++) begin
        wait_core(1);
        moved = 1;
        for (int p = 0; p < PORTS; p++) if (partner_status[p].queue_now[b[p]] != VCQ_RESERVED) moved = 0;
      end
      for (int p = 0; p < PORTS; p++) begin
        if (partner_status[p].queue_now[b[p]] != VCQ_RESERVED)
          fail($sformatf("partner %0d holds %0d flits of VC %0d, not its %0d reserved, %0d cycles after the links came up %s",
                         p, partner_status[p].queue_now[b[p]], b[p], VCQ_RESERVED, RESERVE_WAIT, why));
        if (partner_status[p].queue_now[a[p]] != VCQ_RESERVED + POOL_SHARED)
          fail($sformatf("partner %0d holds %0d flits of VC %0d with its frees stalled, %s", p,
                         partner_status[p].queue_now[a[p]], a[p], why));
      end

      // FREES AGAIN
      for (int p = 0; p < PORTS; p++) begin
        partner_cfg[p].free_stall = 0;
        router_cfg[p].vc_mask = (1 << NUM_VC) - 1;
        router_cfg[p].length_max = 4;
        router_cfg[p].budget = -1;
      end
      settle(why);
    end
  endtask

  // LANES RELEASED INSIDE A TRAINING STREAM
  // The channels to the unit are 8 words long, so that a partner's first training word is
  // known 12 ns before it reaches the pins, and the lanes of ports 0 to 3 are skewed by 0 3 0 3,
  // 3 0 2 1, 1 0 0 0 and 2 0 3 1 words. The partners stream, the routers send nothing.
  localparam int ALIGN_LATENCY = 8;
  localparam int ALIGN_SETTLE = 250;     // core cycles after link up for bad frames to show
  localparam real ALIGN_MARK = 30.0;     // ns after a release when the unit's blocks show its new state

  int align_nacks [PORTS];
  int align_trials;

  // The edge at which the unit's pins take the partner's first training word, on its earliest lane.
  function automatic realtime training_arrival(int port);
    int skew;
    skew = NUM_LANES;
    foreach (channel_cfg[TO_UNIT][port].skew[lane])
      if (channel_cfg[TO_UNIT][port].skew[lane] < skew) skew = channel_cfg[TO_UNIT][port].skew[lane];
    return partner_status[port].training_sent_at + (channel_cfg[TO_UNIT][port].latency + skew + 2) * LINK_PERIOD;
  endfunction

  task automatic wait_until(realtime when, string why);
    if (when < $realtime) fail($sformatf("%s is due at %0.3f ns, before now", why, when));
    else #(when - $realtime);
  endtask

  // A reset pin that moves on a clock edge races the flops that sample it, so a release time
  // that falls within 0.1 ns of an rx edge of the port moves 0.2 ns later.
  function automatic realtime clear_of_rx_edge(int port, realtime when);
    real phase;
    phase = (when - rx_rise[port]) - LINK_PERIOD * $floor((when - rx_rise[port]) / LINK_PERIOD);
    return phase < 0.1 || phase > LINK_PERIOD - 0.1 ? when + 0.2 : when;
  endfunction

  function automatic void start_align_trial();
    for (int p = 0; p < PORTS; p++) align_nacks[p] = partner_status[p].nacks_received;
    align_trials++;
  endfunction

  function automatic void expect_trainings_judged(string why);
    for (int p = 0; p < PORTS; p++) begin
      note($sformatf("partner %0d judged %0d trainings of the unit and %0d first frames after them %s", p,
                     partner_status[p].trainings_judged, partner_status[p].first_frames_idle, why));
      note($sformatf("partner %0d judged the first word of %0d trainings and the parity of %0d blocks against the block before %s",
                     p, partner_status[p].training_starts_judged, partner_status[p].block_pairs_judged, why));
      if (partner_status[p].trainings_judged == 0 || partner_status[p].first_frames_idle == 0)
        fail($sformatf("partner %0d judged no training of the unit or no first frame after one %s", p, why));
      if (partner_status[p].training_starts_judged == 0 || partner_status[p].block_pairs_judged == 0)
        fail($sformatf("partner %0d judged no first word of a training or no block parity %s", p, why));
    end
  endfunction

  // A receiver that locked its lanes a block apart lets the link come up and then fails every
  // frame. The unit nacks the first of them, and after 16 its blocks show rx_aligned clear.
  task automatic end_align_trial(string why);
    int training [PORTS];
    wait_links_up(why);
    for (int p = 0; p < PORTS; p++) training[p] = partner_status[p].training_in_data;
    wait_core(ALIGN_SETTLE);
    for (int p = 0; p < PORTS; p++) begin
      if (partner_status[p].nacks_received != align_nacks[p])
        fail($sformatf("port %0d nacked %0d frames of its partner %s", p,
                       partner_status[p].nacks_received - align_nacks[p], why));
      if (aligned_lost[p] != 0)
        fail($sformatf("port %0d announced rx_aligned and then searched again %s", p, why));
      if (partner_status[p].training_in_data != training[p])
        fail($sformatf("port %0d trained again after its link came up %s", p, why));
    end
  endtask

  task automatic expect_no_crc_errors(string why);
    for (int p = 0; p < PORTS; p++) begin
      logic [31:0] value;
      read_port(p, REG_CRC_ERRORS, value);
      if (value !== 0) fail($sformatf("port %0d CRC_ERRORS reads %0d %s", p, value, why));
    end
  endtask

  // A second reset of the core, or an rx reset of each port, two core cycles long and released
  // at the given offset from the first training word that a partner sends after the unit's
  // first core reset. The core reset is timed on partner 0's training, each rx reset on its
  // own partner's.
  task automatic release_rx_at(int port, realtime sent, real offset);
    realtime release_at;
    `WAIT_CORE_UNTIL(partner_status[port].training_sent_at != sent,
                     $sformatf("for partner %0d to start training", port))
    release_at = clear_of_rx_edge(port, training_arrival(port) + offset);
    wait_until(release_at - 2 * core_period, $sformatf("the rx reset of port %0d", port));
    rx_rst_n[port] = 1'b0;
    #(2 * core_period);
    rx_rst_n[port] = 1'b1;
    #(ALIGN_MARK);
    mark_link(port);
  endtask

  task automatic align_trial_reset(bit rx_side, real offset);
    realtime sent [PORTS];
    string why;
    why = $sformatf("after %s released %0.1f ns from the first training word", rx_side ? "rx resets" : "a second core reset",
                    offset);
    start_align_trial();
    for (int p = 0; p < PORTS; p++) sent[p] = partner_status[p].training_sent_at;
    pulse_core_reset(20.0);
    if (rx_side) begin
      fork
        release_rx_at(0, sent[0], offset);
        release_rx_at(1, sent[1], offset);
        release_rx_at(2, sent[2], offset);
        release_rx_at(3, sent[3], offset);
      join
    end else begin
      realtime release_at;
      `WAIT_CORE_UNTIL(partner_status[0].training_sent_at != sent[0], "for partner 0 to start training")
      release_at = training_arrival(0) + offset;
      wait_until(release_at - 3 * core_period, "the second core reset");
      @(posedge core_clk);
      #0.3;
      core_rst_n = 1'b0;
      unit_core_reset($realtime);
      #(2 * core_period);
      core_rst_n = 1'b1;
      #(ALIGN_MARK);
      for (int p = 0; p < PORTS; p++) mark_link(p);
    end
    end_align_trial(why);
  endtask

  // Power-up: the partners train from before the core reset ends, and the PHY resets follow
  // it by the given delay.
  task automatic align_trial_power(real delay, bit first);
    string why;
    why = $sformatf("after PHY resets released %0.0f ns after the core reset", delay);
    start_align_trial();
    @(posedge core_clk);
    #0.3;
    core_rst_n = 1'b0;
    unit_core_reset($realtime);
    rx_rst_n = '0;
    tx_rst_n = '0;
    for (int p = 0; p < PORTS; p++) partner_cfg[p].hold_reset = 1;
    #20;

    // The channels change while both ends are held in reset.
    if (first) begin
      int skews [PORTS][NUM_LANES] = '{'{0, 3, 0, 3}, '{3, 0, 2, 1}, '{1, 0, 0, 0}, '{2, 0, 3, 1}};
      for (int p = 0; p < PORTS; p++) begin
        channel_cfg[TO_UNIT][p].latency = ALIGN_LATENCY;
        for (int lane = 0; lane < NUM_LANES; lane++) channel_cfg[TO_UNIT][p].skew[lane] = skews[p][lane];
      end
    end
    for (int p = 0; p < PORTS; p++) partner_cfg[p].hold_reset = 0;
    #30;
    core_rst_n = 1'b1;
    #(delay);
    @(posedge rx_clk[0]);
    #0.3;
    rx_rst_n = '1;
    tx_rst_n = '1;
    #(ALIGN_MARK);
    for (int p = 0; p < PORTS; p++) mark_link(p);
    end_align_trial(why);
  endtask

  // CASE A OVER EVERY SKEW
  // Each port takes the eight skew patterns in turn, and each pattern is released at four words
  // in a row. Together the patterns put every pair of lanes one to three words apart in either
  // order, so that every lane is the early and the late lane of a pair that holds index 0 words
  // of two blocks when the search compares their queues. The rx reset holds the lanes while the
  // skew changes, and the release is timed on the training that the partner starts once the
  // unit's blocks show its receiver unaligned.
  localparam int SKEW_PATTERNS = 8;
  localparam int SKEW_PHASES = 4;

  int skew_pattern [SKEW_PATTERNS][NUM_LANES] = '{'{0, 3, 1, 2}, '{3, 0, 2, 1}, '{3, 1, 0, 3}, '{1, 3, 3, 0},
                                                   '{0, 0, 3, 1}, '{0, 0, 1, 3}, '{3, 2, 1, 0}, '{2, 3, 0, 1}};

  task automatic release_rx_skewed(int port, int pattern, real offset);
    realtime sent;
    realtime release_at;
    sent = partner_status[port].training_sent_at;
    rx_rst_n[port] = 1'b0;
    for (int lane = 0; lane < NUM_LANES; lane++) channel_cfg[TO_UNIT][port].skew[lane] = skew_pattern[pattern][lane];
    `WAIT_CORE_UNTIL(partner_status[port].training_sent_at != sent,
                     $sformatf("for partner %0d to start training", port))
    release_at = clear_of_rx_edge(port, training_arrival(port) + offset);
    wait_until(release_at, $sformatf("the end of the rx reset of port %0d", port));
    rx_rst_n[port] = 1'b1;
    #(ALIGN_MARK);
    mark_link(port);
  endtask

  task automatic align_trial_skew(int round, int phase);
    real offset;

    // Half a word clear of the rx edges, and a block later in odd rounds, so that blocks of
    // either parity come first.
    offset = (4 * (round % 2) + phase + 0.5) * LINK_PERIOD;
    start_align_trial();
    fork
      release_rx_skewed(0, round % SKEW_PATTERNS, offset);
      release_rx_skewed(1, (round + 2) % SKEW_PATTERNS, offset);
      release_rx_skewed(2, (round + 4) % SKEW_PATTERNS, offset);
      release_rx_skewed(3, (round + 6) % SKEW_PATTERNS, offset);
    join
    end_align_trial($sformatf("after rx resets with skew round %0d released %0.2f ns into the training", round, offset));
  endtask

  // Case B: the rx reset ends while the partner's marked control word is on its way, so that
  // the receiver takes the given number of words before it, and the partner trains from the
  // next word. A released receiver takes its first word at rx edge 2.
  task automatic align_trial_marked(int port, int lead, bit odd);
    realtime built;
    realtime arrival;
    realtime release_at;
    partner_cfg[port].marked_odd = odd;
    built = partner_status[port].marked_built_at;
    partner_cfg[port].marked_retrain = 1;
    `WAIT_CORE_UNTIL(partner_status[port].marked_built_at != built,
                     $sformatf("for partner %0d to send its marked control word", port))
    arrival = partner_status[port].marked_built_at + (4 + channel_cfg[TO_UNIT][port].latency + 2) * LINK_PERIOD;
    release_at = arrival - (lead + 2) * LINK_PERIOD + 0.1;
    wait_until(release_at - 2 * core_period, $sformatf("the rx reset of port %0d", port));
    rx_rst_n[port] = 1'b0;
    #(2 * core_period);
    rx_rst_n[port] = 1'b1;
    #(ALIGN_MARK);
    mark_link(port);
  endtask

  task automatic run_lane_align();
    traffic(4'b1111, 0);

    // CASE A AT POWER-UP
    for (int trial = 0; trial < 10; trial++)
      align_trial_power(50.0 + 20.0 * trial, trial == 0);
    expect_no_crc_errors("after the power-up trials");

    // CASE A, A SECOND CORE RESET OR RX RESETS
    for (int side = 0; side < 2; side++) begin
      for (int p = 0; p < PORTS; p++) clear_port_counter(p, REG_CRC_ERRORS);
      for (int trial = 0; trial < 11; trial++) align_trial_reset(side, -5.0 + 5.0 * trial);
      expect_no_crc_errors(side ? "after the rx reset trials" : "after the core reset trials");
    end

    // CASE A, RX RESETS OVER EVERY SKEW
    for (int p = 0; p < PORTS; p++) clear_port_counter(p, REG_CRC_ERRORS);
    for (int round = 0; round < SKEW_PATTERNS; round++)
      for (int phase = 0; phase < SKEW_PHASES; phase++) align_trial_skew(round, phase);
    expect_no_crc_errors("after the skew rounds");

    // CASE B, NO SKEW
    // The skew is taken out while every receiver is in its rx reset. Each round puts one rx
    // reset on every port, 0 to 9 words ahead of the marked word.
    rx_rst_n = '0;
    for (int p = 0; p < PORTS; p++)
      for (int lane = 0; lane < NUM_LANES; lane++) channel_cfg[TO_UNIT][p].skew[lane] = 0;
    #20;
    rx_rst_n = '1;
    wait_links_up("after the skew was taken out");
    wait_core(200);
    for (int p = 0; p < PORTS; p++) clear_port_counter(p, REG_CRC_ERRORS);
    for (int round = 0; round < 16; round++) begin
      start_align_trial();
      fork
        align_trial_marked(0, round % 10, round % 2);
        align_trial_marked(1, (round + 3) % 10, round % 2);
        align_trial_marked(2, (round + 6) % 10, (round + 1) % 2);
        align_trial_marked(3, (round + 9) % 10, (round + 1) % 2);
      join
      end_align_trial($sformatf("after rx resets ahead of a marked control word, round %0d", round));
    end
    expect_no_crc_errors("after the marked control words");
    note($sformatf("%0d lane alignment trials", align_trials));
    expect_trainings_judged("in the lane alignment trials");
    drain("after the lane alignment trials");
  endtask

  // FLITS THAT LOOK LIKE TRAINING WORDS, UNIT TO UNIT
  // Ports 0 and 1 are joined: each one's lanes take the other's transmit words, and their
  // partners are held in reset. Router 0 sends three-flit packets to output 2 and router 1 to
  // output 3, each with a middle flit whose payload carries the marker and one index in every
  // lane, and the lane number, its complement or zero in bits [17:16]. Routers 2 and 3 are
  // blind, and the run takes their flits in order and returns their credits. Packets go one at
  // a time, spaced so that the marked flits meet every slot of the frame, and neither port may
  // send a training block once the two are up.
  localparam int LOOK_PATTERNS = 10;
  localparam int LOOK_TRIALS = 40;
  localparam int LOOK_DELIVERY = 400;    // core cycles for a packet to reach its output

  flit_t look_expected [PORTS][$];
  bit look_slots [PORTS][4];            // slots of port p's frames that carried a marked flit
  realtime look_up_at [PORTS];
  bit look_watch;
  int look_delivered [PORTS];

  function automatic logic [PAYLOAD_W-1:0] look_payload(int pattern, int serial);
    logic [PAYLOAD_W-1:0] payload;
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      logic [1:0] number;
      number = pattern < 4 ? 2'(lane) : pattern < 8 ? 2'(3 - lane) : 2'd0;
      payload[32*lane +: 32] = {TRAIN_MARK, 2'(pattern % 4), number, 16'(serial * 4 + lane)};
    end
    if (pattern == 8) payload = {4{32'hA5C0_0000}};
    return payload;
  endfunction

  function automatic void router_push(int port, flit_t flit);
    case (port)
      0: g_port[0].router.source[flit_vc(flit)].push_back(flit);
      1: g_port[1].router.source[flit_vc(flit)].push_back(flit);
      2: g_port[2].router.source[flit_vc(flit)].push_back(flit);
      default: g_port[3].router.source[flit_vc(flit)].push_back(flit);
    endcase
  endfunction

  // BLIND OUTPUT
  // A spare credit counts at an edge where the model drove none, and each flit taken is
  // answered with one.
  task automatic serve_blind_output(int port);
    int owed [1 << VC_W];
    for (int vc = 0; vc < (1 << VC_W); vc++) owed[vc] = 0;
    while (look_watch) begin
      bit any;
      @(posedge core_clk);
      if (spare_credit_valid[port] === 1'b1 && model_credit_valid[port] !== 1'b1) owed[spare_credit_vc[port]]--;
      if (rtr_out_valid[port] === 1'b1) begin
        flit_t flit;
        flit = rtr_out_flit[port];
        owed[flit_vc(flit)]++;
        if (look_expected[port].size() == 0) begin
          fail($sformatf("output %0d: flit %h with none outstanding", port, flit));
        end else begin
          if (flit !== look_expected[port][0])
            fail($sformatf("output %0d: flit %h, expected %h", port, flit, look_expected[port][0]));
          void'(look_expected[port].pop_front());
          look_delivered[port]++;
        end
      end
      any = 0;
      for (int vc = 0; vc < NUM_VC; vc++)
        if (owed[vc] > 0 && !any) begin
          any = 1;
          spare_credit_vc[port] <= VC_W'(vc);
        end
      spare_credit_valid[port] <= any;
    end
    spare_credit_valid[port] <= 1'b0;
  endtask

  // TRANSMIT PINS OF A JOINED PORT
  // Frame positions count from the first word after training. A training block, or a marked
  // word in the place of a control word, shows that the port trained again.
  task automatic watch_joined_port(int port);
    bit framing;
    int position;
    int step;
    framing = 0;
    position = 0;
    step = 0;
    while (look_watch) begin
      word_t word;
      @(negedge tx_clk[port]);
      if (tx_valid[port] !== 4'hF) continue;
      word = tx_data[port];
      if (!framing) begin
        if (training_word(word)) continue;
        framing = 1;
        look_up_at[port] = $realtime;
      end
      if (marked_word(word)) begin
        if (training_index(word) == 0) step = 1;
        else if (training_index(word) == step && step != 0) step++;
        else step = 0;
        if (position == 4 || step == 4)
          fail($sformatf("port %0d trained again %0.1f ns after its link with port %0d came up (word %h at frame position %0d)",
                         port, $realtime - look_up_at[port], port ^ 1, word, position));
        else
          look_slots[port][position] = 1;
      end else begin
        step = 0;
      end
      position = (position + 1) % 5;
    end
  endtask

  // One direction of the joined link, from a router to an output.
  task automatic send_lookalikes(int from, int to);
    int trial;
    bit covered;
    covered = 0;
    for (trial = 0; trial < LOOK_TRIALS && (trial < 2 * LOOK_PATTERNS || !covered); trial++) begin
      int vc;
      int pattern;
      flit_t flits [3];
      vc = trial % NUM_VC;
      pattern = trial % LOOK_PATTERNS;
      for (int i = 0; i < 3; i++)
        flits[i] = make_flit(FROM_ROUTER, from, vc, to, 1000 + trial, 3 * trial + i, i == 0, i == 2);
      flits[1][PAYLOAD_W-1:0] = look_payload(pattern, trial);
      for (int i = 0; i < 3; i++) begin
        look_expected[to].push_back(flits[i]);
        router_push(from, flits[i]);
      end
      for (int waited = 0; waited < LOOK_DELIVERY && look_expected[to].size() != 0; waited++) wait_core(1);
      if (look_expected[to].size() != 0) begin
        fail($sformatf("output %0d: packet %0d of router %0d, pattern %0d, not delivered in %0d core cycles", to, trial,
                       from, pattern, LOOK_DELIVERY));
        return;
      end
      wait_core(1 + (5 * trial + 3 * from) % 11);
      covered = look_slots[from][0] && look_slots[from][1] && look_slots[from][2] && look_slots[from][3];
    end
    note($sformatf("router %0d to output %0d: %0d packets, marked flits in slots %0b%0b%0b%0b", from, to, trial,
                   look_slots[from][3], look_slots[from][2], look_slots[from][1], look_slots[from][0]));
    if (!covered) fail($sformatf("marked flits from router %0d never met every slot of port %0d's frames", from, from));
  endtask

  task automatic run_training_lookalike();
    look_watch = 1;
    #0.3;
    core_rst_n = 1'b0;
    unit_core_reset($realtime);
    partner_cfg[0].hold_reset = 1;
    partner_cfg[1].hold_reset = 1;
    link_loop[1:0] = 2'b11;
    router_blind[3:2] = 2'b11;
    stream_blocked[DOWN + 0] = 1;
    stream_blocked[DOWN + 1] = 1;
    #40;
    fork
      serve_blind_output(2);
      serve_blind_output(3);
      watch_joined_port(0);
      watch_joined_port(1);
    join_none
    core_rst_n = 1'b1;
    `WAIT_CORE_UNTIL(look_up_at[0] != 0.0 && look_up_at[1] != 0.0, "for the joined ports 0 and 1 to come up")
    wait_core(100);
    fork
      send_lookalikes(0, 2);
      send_lookalikes(1, 3);
    join
    wait_core(200);
    for (int p = 0; p < 2; p++) begin
      logic [31:0] value;
      read_port(p, REG_CRC_ERRORS, value);
      if (value !== 0) fail($sformatf("port %0d CRC_ERRORS reads %0d on the joined link", p, value));
    end
    note($sformatf("outputs 2 and 3 took %0d and %0d flits", look_delivered[2], look_delivered[3]));
    look_watch = 0;

    // The watchers leave their loops within a cycle of their clocks. The sign-off
    // harness cannot build a wait fork here, so the run waits four core cycles.
    wait_core(4);
  endtask

  // A LOWERED REPLAY TIMEOUT
  // Router 0 streams on link 0 while partner 0 freezes its acks, so the window fills and the
  // replay timer runs from the last ack that moved. CONTROL holds 0xFFFF until the timer has
  // counted about 3,400 cycles, and then takes a limit of 300 to 1,000. The timer is past the
  // new limit, so a replay from the frozen ack must reach partner 0 within REPLAY_REACH of the
  // write's response, and the next one a limit later. The last trial writes 1,000 after 200
  // cycles, where the timer must count on to the new limit.
  localparam real REPLAY_REACH = 60.0;   // ns from the response to the replayed frame's control word
  localparam real REPLAY_SPREAD = 10.0;  // ns that two replays may stray from the limit

  task automatic replay_trial(int limit, int cycles);
    realtime frozen;
    realtime issued;
    realtime answered;
    realtime first;
    int replays;
    string why;
    why = $sformatf("after CONTROL = %0d was written %0d cycles after the acks stopped", limit, cycles);
    write_port(0, REG_CONTROL, 16'hFFFF);
    traffic(0, 4'b0001);
    wait_core(200);
    replays = partner_status[0].frozen_replays;
    partner_cfg[0].ack_freeze = 1;
    frozen = $realtime;
    wait_core(cycles);
    if (partner_status[0].frozen_replays != replays) fail($sformatf("port 0 replayed before CONTROL was written %s", why));
    issued = $realtime;
    write_port(0, REG_CONTROL, limit);
    answered = $realtime;

    // FIRST REPLAY
    if (cycles >= limit) begin
      while (partner_status[0].frozen_replays == replays && $realtime < answered + REPLAY_REACH) wait_core(1);
      if (partner_status[0].frozen_replays == replays)
        fail($sformatf("port 0: no replay within %0.0f ns %s", REPLAY_REACH, why));
    end else begin
      while (partner_status[0].frozen_replays == replays
             && $realtime < frozen + limit * core_period + 2 * REPLAY_REACH)
        wait_core(1);
      if (partner_status[0].frozen_replays == replays)
        fail($sformatf("port 0: no replay within %0.0f ns of the new limit %s", 2 * REPLAY_REACH, why));
      if ($realtime < frozen + limit * core_period - REPLAY_SPREAD)
        fail($sformatf("port 0 replayed %0.1f ns after the acks stopped %s, before the new limit", $realtime - frozen, why));
    end
    first = partner_status[0].last_frozen_replay;
    note($sformatf("port 0 replayed %0.1f ns after the write was issued and %0.1f ns after its response, %s",
                   first - issued, first - answered, why));

    // THE NEXT REPLAY A LIMIT LATER
    replays = partner_status[0].frozen_replays;
    while (partner_status[0].frozen_replays == replays && $realtime < first + limit * core_period + REPLAY_REACH)
      wait_core(1);
    if (partner_status[0].frozen_replays == replays) begin
      fail($sformatf("port 0: no second replay %s", why));
    end else begin
      real spacing;
      spacing = partner_status[0].last_frozen_replay - first;
      if (spacing < limit * core_period - REPLAY_SPREAD || spacing > limit * core_period + REPLAY_SPREAD)
        fail($sformatf("port 0: replays %0.1f ns apart %s, not %0d core cycles", spacing, why, limit));
    end
    partner_cfg[0].ack_freeze = 0;
    traffic(0, 0);
    wait_core(300);
  endtask

  task automatic run_replay_timeout();
    int limits [5] = '{300, 1000, 500, 750, 1000};
    int cycles [5] = '{3400, 3300, 3500, 3450, 200};
    for (int trial = 0; trial < 5; trial++) replay_trial(limits[trial], cycles[trial]);
    write_port(0, REG_CONTROL, REPLAY_TIMEOUT_RESET);
    drain("after the replay timeouts");
    expect_port_range(0, REG_TIMER_REPLAYS, 10, 16'hFFFF, "TIMER_REPLAYS");
  endtask

  // SHORT TX RESETS
  // Each port's tx reset is held 1.30 to 1.80 ns, from 0 to 1.3 ns after a tx_clk edge, 84
  // times in a pass. From the second tx edge of the reset on, the first valid word on the lanes
  // must be the training word of index 0 of an even block. In the first pass the routers send
  // nothing and the partners pause from 20 ns before each reset to 30 ns after it, so that the
  // pass judges what the reset alone decides: no flit waits and no control word of the partner
  // meets the unit's restart. In the second pass the routers and partners stream.
  localparam int SHORT_RESETS = 84;

  task automatic first_word_after_reset(int port, string why);
    repeat (2) @(posedge tx_clk[port]);
    for (int edges = 0; edges < 200; edges++) begin
      @(negedge tx_clk[port]);
      if (tx_valid[port] === 4'hF) begin
        word_t word;
        word = tx_data[port];
        if (!marked_word(word) || training_index(word) != 0 || training_parity(word) != 0)
          fail($sformatf("port %0d: first word %0d tx edges after %s is %h, not the training word of index 0",
                         port, edges + 2, why, word));
        return;
      end
    end
    fail($sformatf("port %0d: no word in 200 tx edges after %s", port, why));
  endtask

  task automatic short_tx_resets(int port, bit quiet);
    for (int trial = 0; trial < SHORT_RESETS; trial++) begin
      real hold;
      real offset;
      string why;
      hold = 1.30 + 0.10 * (trial % 6);
      offset = 0.10 * ((trial / 6 + 5 * port) % 14);
      why = $sformatf("a tx reset of %0.2f ns from %0.2f ns after a tx edge", hold, offset);
      `WAIT_CORE_UNTIL(partner_status[port].up, $sformatf("for port %0d to come up before %s", port, why))
      wait_core(10 + (7 * trial + 13 * port) % 23);
      if (quiet) begin
        partner_cfg[port].silent = 1;
        #20;
      end
      @(posedge tx_clk[port]);
      #(offset);
      fork
        begin
          tx_rst_n[port] = 1'b0;
          #(hold);
          tx_rst_n[port] = 1'b1;
          if (quiet) begin
            #30;
            partner_cfg[port].silent = 0;
          end
        end
        begin
          first_word_after_reset(port, why);
          mark_link(port);
        end
      join
      `WAIT_CORE_UNTIL(unit_frame_at[port] != 0.0, $sformatf("for port %0d to send frames %s", port, why))
    end
  endtask

  task automatic run_tx_reset_short();
    for (int pass = 0; pass < 2; pass++) begin
      traffic(pass ? 4'b1111 : 4'b0000, pass ? 4'b1111 : 4'b0000);
      fork
        short_tx_resets(0, !pass);
        short_tx_resets(1, !pass);
        short_tx_resets(2, !pass);
        short_tx_resets(3, !pass);
      join
      wait_links_up($sformatf("after the short tx resets of pass %0d", pass + 1));
      drain($sformatf("after the short tx resets of pass %0d", pass + 1));
    end
    for (int p = 0; p < PORTS; p++) expect_port(p, REG_CRC_ERRORS, 0, "CRC_ERRORS");
    expect_trainings_judged("in the short tx resets");
  endtask

  // DAMAGED MARKER IN THE PARTNER'S LAST BLOCK
  // Each partner retrains with its receiver aligned, so the unit stays up, and sends one more
  // block once it could go up, with one marker bit flipped on one lane of word 1, 2 or 3. The
  // unit must lose that block alone and frame from the partner's idle first frame, so no frame
  // after it fails its CRC and the unit never trains.
  localparam int DAMAGED_TRIALS = 6;

  task automatic damage_last_blocks(int port);
    for (int trial = 0; trial < DAMAGED_TRIALS; trial++) begin
      int done;
      string why;
      done = partner_status[port].damaged_last_blocks;
      partner_cfg[port].last_block_word = 1 + (trial + port) % 3;
      partner_cfg[port].last_block_lane = (trial + 2 * port) % NUM_LANES;
      why = $sformatf("for partner %0d to go up behind a damaged marker in word %0d of lane %0d", port,
                      partner_cfg[port].last_block_word, partner_cfg[port].last_block_lane);
      partner_cfg[port].retrain = 1;
      `WAIT_CORE_UNTIL(partner_status[port].damaged_last_blocks != done, why)
      wait_core(300 + 17 * trial);
    end
  endtask

  task automatic run_last_block_marker();
    logic [31:0] crc_before [PORTS];
    int training_before [PORTS];
    traffic('1, '1);
    wait_core(300);
    for (int p = 0; p < PORTS; p++) begin
      read_port(p, REG_CRC_ERRORS, crc_before[p]);
      training_before[p] = partner_status[p].training_words;
    end
    fork
      damage_last_blocks(0);
      damage_last_blocks(1);
      damage_last_blocks(2);
      damage_last_blocks(3);
    join
    drain("after the damaged last blocks");
    for (int p = 0; p < PORTS; p++) begin
      expect_port(p, REG_CRC_ERRORS, crc_before[p], "CRC_ERRORS");
      if (partner_status[p].training_words != training_before[p])
        fail($sformatf("port %0d trained again (%0d training words) after its partner's damaged last blocks", p,
                       partner_status[p].training_words - training_before[p]));
      if (partner_status[p].damaged_last_blocks != DAMAGED_TRIALS)
        fail($sformatf("partner %0d went up behind %0d damaged blocks, not %0d", p,
                       partner_status[p].damaged_last_blocks, DAMAGED_TRIALS));
    end
  endtask

  // DAMAGED INDEX 0 WORD IN THE PARTNER'S LAST BLOCK
  // As in last_block_marker, each partner retrains with its receiver aligned and sends one more
  // block once it could go up, but with one marker bit flipped on one lane of word 0. That word
  // still arrives at a block boundary, so the unit takes it as slot 0, and the frames after it
  // fail their CRC until 16 bad frames start a new search ("Dione-LP design specification",
  // section Training). The next frame has by then left the lanes for the frame check, and
  // fails too; the search cuts the one after it. Each trial must add 17 to CRC_ERRORS, which
  // counts frames that reach their control word, the unit must train again, the
  // link must come back, and every flit must arrive once, in order.
  localparam int INDEX0_TRIALS = 2;
  localparam int INDEX0_BAD_FRAMES = 17;

  int index0_trainings [PORTS];

  task automatic damage_index0(int port, int trial);
    int done;
    int words;
    int ups;
    string why;
    done = partner_status[port].damaged_last_blocks;
    partner_cfg[port].last_block_word = 0;
    partner_cfg[port].last_block_lane = (trial + 2 * port) % NUM_LANES;
    why = $sformatf("partner %0d, damaged marker in word 0 of lane %0d in trial %0d", port,
                    partner_cfg[port].last_block_lane, trial);
    partner_cfg[port].retrain = 1;
    `WAIT_CORE_UNTIL(partner_status[port].damaged_last_blocks != done, $sformatf("to go up: %s", why))
    words = partner_status[port].training_words;
    ups = partner_status[port].link_ups;
    `WAIT_CORE_UNTIL(partner_status[port].training_words != words, $sformatf("for the unit to train: %s", why))
    index0_trainings[port]++;
    `WAIT_CORE_UNTIL(partner_status[port].up && partner_status[port].link_ups != ups,
                     $sformatf("for the link to come back: %s", why))
  endtask

  task automatic run_last_block_index0();
    logic [31:0] crc_before [PORTS];
    logic [31:0] crc_after;
    traffic('1, '1);
    wait_core(300);
    for (int p = 0; p < PORTS; p++) read_port(p, REG_CRC_ERRORS, crc_before[p]);
    for (int trial = 0; trial < INDEX0_TRIALS; trial++) begin
      fork
        damage_index0(0, trial);
        damage_index0(1, trial);
        damage_index0(2, trial);
        damage_index0(3, trial);
      join
      wait_core(300 + 17 * trial);
      for (int p = 0; p < PORTS; p++) begin
        read_port(p, REG_CRC_ERRORS, crc_after);
        note($sformatf("port %0d: CRC_ERRORS %0d after trial %0d", p, crc_after - crc_before[p], trial));
      end
    end
    drain("after the damaged index 0 words");
    for (int p = 0; p < PORTS; p++) begin
      read_port(p, REG_CRC_ERRORS, crc_after);
      if (crc_after - crc_before[p] != INDEX0_TRIALS * INDEX0_BAD_FRAMES)
        fail($sformatf("port %0d: CRC_ERRORS rose by %0d over %0d damaged index 0 words, not %0d", p,
                       crc_after - crc_before[p], INDEX0_TRIALS, INDEX0_TRIALS * INDEX0_BAD_FRAMES));
      if (index0_trainings[p] != INDEX0_TRIALS)
        fail($sformatf("port %0d trained %0d times behind %0d damaged index 0 words", p, index0_trainings[p],
                       INDEX0_TRIALS));
      if (partner_status[p].damaged_last_blocks != INDEX0_TRIALS)
        fail($sformatf("partner %0d went up behind %0d damaged blocks, not %0d", p,
                       partner_status[p].damaged_last_blocks, INDEX0_TRIALS));
    end
  endtask

  // TX RESET UNDER FLITS THAT LOOK LIKE TRAINING
  // Ports 0 and 1 take a tx reset while their partners stay up and stream one-flit packets to
  // the blind outputs 2 and 3, each with the marker and one index on every lane of its payload.
  // The receiver is still framing while its transmitter trains, so every such flit is data and
  // must arrive unchanged, with no CRC error. The marked words that reach the rx pins between
  // the first training word and the first frame word at the tx pins are counted, so that a trial
  // in which none met the training fails.
  localparam int RESET_LOOK_TRIALS = 8;
  localparam int RESET_LOOK_FLITS = 48;

  bit unit_training [PORTS];
  int reset_look_words [PORTS];

  function automatic void partner_push(int port, flit_t flit);
    case (port)
      0: g_port[0].partner.source[flit_vc(flit)].push_back(flit);
      1: g_port[1].partner.source[flit_vc(flit)].push_back(flit);
      2: g_port[2].partner.source[flit_vc(flit)].push_back(flit);
      default: g_port[3].partner.source[flit_vc(flit)].push_back(flit);
    endcase
  endfunction

  task automatic follow_unit_training(int port);
    unit_training[port] = 0;
    while (look_watch) begin
      @(negedge tx_clk[port]);
      if (tx_valid[port] === 4'hF) unit_training[port] = training_word(tx_data[port]);
    end
  endtask

  task automatic count_reset_lookalikes(int port);
    while (look_watch) begin
      @(negedge rx_clk[port]);
      if (rx_valid[port] === 4'hF && marked_word(rx_data[port]) && unit_training[port]) reset_look_words[port]++;
    end
  endtask

  task automatic reset_under_lookalikes(int from, int to);
    for (int trial = 0; trial < RESET_LOOK_TRIALS; trial++) begin
      int taken;
      int met;
      real offset;
      string why;
      offset = 0.16 * ((3 * trial + from) % 8);
      why = $sformatf("the tx reset of port %0d in trial %0d", from, trial);
      `WAIT_CORE_UNTIL(partner_status[from].up && look_expected[to].size() == 0,
                       $sformatf("for port %0d to come up before %s", from, why))
      taken = partner_status[from].first_sent;
      met = reset_look_words[from];
      for (int i = 0; i < RESET_LOOK_FLITS; i++) begin
        flit_t flit;
        flit = make_flit(FROM_PARTNER, from, 0, to, 3000 + RESET_LOOK_FLITS * trial + i, i, 1, 1);
        flit[PAYLOAD_W-1:0] = look_payload(i % LOOK_PATTERNS, RESET_LOOK_FLITS * trial + i);
        look_expected[to].push_back(flit);
        partner_push(from, flit);
      end

      // Tx reset after a few frames
      `WAIT_CORE_UNTIL(partner_status[from].first_sent >= taken + 8 + trial % 4,
                       $sformatf("for partner %0d to send flits before %s", from, why))
      @(posedge tx_clk[from]);
      #(offset);
      mark_link(from);
      tx_rst_n[from] = 1'b0;
      #3.0;
      tx_rst_n[from] = 1'b1;
      `WAIT_CORE_UNTIL(unit_frame_at[from] != 0.0, $sformatf("for port %0d to send frames after %s", from, why))
      for (int waited = 0; waited < LOOK_DELIVERY && look_expected[to].size() != 0; waited++) wait_core(1);
      if (look_expected[to].size() != 0)
        fail($sformatf("output %0d: %0d flits of partner %0d not delivered after %s", to, look_expected[to].size(),
                       from, why));
      if (reset_look_words[from] == met)
        fail($sformatf("port %0d: no marked flit word reached its rx pins while it trained after %s", from, why));
      note($sformatf("port %0d: %0d marked flit words reached the rx pins while it trained after %s", from,
                     reset_look_words[from] - met, why));
    end
  endtask

  task automatic run_tx_reset_lookalike();
    logic [31:0] crc_before [2];
    int ups [2];
    look_watch = 1;
    router_blind[3:2] = 2'b11;
    stream_blocked[UP + 0] = 1;
    stream_blocked[UP + 1] = 1;
    for (int p = 0; p < 2; p++) begin
      read_port(p, REG_CRC_ERRORS, crc_before[p]);
      ups[p] = partner_status[p].link_ups;
    end
    fork
      serve_blind_output(2);
      serve_blind_output(3);
      follow_unit_training(0);
      follow_unit_training(1);
      count_reset_lookalikes(0);
      count_reset_lookalikes(1);
    join_none
    fork
      reset_under_lookalikes(0, 2);
      reset_under_lookalikes(1, 3);
    join
    wait_core(200);
    for (int p = 0; p < 2; p++) begin
      expect_port(p, REG_CRC_ERRORS, crc_before[p], "CRC_ERRORS");
      if (partner_status[p].link_ups != ups[p])
        fail($sformatf("partner %0d went down during the tx resets of its port", p));
    end
    note($sformatf("outputs 2 and 3 took %0d and %0d flits", look_delivered[2], look_delivered[3]));
    look_watch = 0;

    // The watchers leave their loops within a cycle of their clocks. The sign-off
    // harness cannot build a wait fork here, so the run waits four core cycles.
    wait_core(4);
  endtask

  // TRAINING RESTARTED TWICE DURING THE SEARCH
  // Each port has one lane three words late. The partner's training is cut right after its
  // first block twice in a row, so the late lane can hold index 0 of the first training while
  // the others hold index 0 of the second, both even and one block apart. The rx reset ends
  // from two words before to five words after the first training word on the early lanes.
  localparam int RESTART_PHASES = 8;

  int restart_skew [PORTS][NUM_LANES] = '{'{0, 0, 0, 3}, '{3, 0, 0, 0}, '{0, 3, 0, 0}, '{0, 0, 3, 0}};

  task automatic release_rx_restarted(int port, real offset);
    realtime sent;
    realtime release_at;
    sent = partner_status[port].training_sent_at;
    rx_rst_n[port] = 1'b0;
    partner_cfg[port].block_restarts = 2;
    `WAIT_CORE_UNTIL(partner_status[port].training_sent_at != sent,
                     $sformatf("for partner %0d to start training", port))
    release_at = clear_of_rx_edge(port, training_arrival(port) + offset);
    wait_until(release_at, $sformatf("the end of the rx reset of port %0d", port));
    rx_rst_n[port] = 1'b1;
    #(ALIGN_MARK);
    mark_link(port);
  endtask

  task automatic run_lane_restart();
    traffic(4'b1111, 0);
    rx_rst_n = '0;
    for (int p = 0; p < PORTS; p++)
      for (int lane = 0; lane < NUM_LANES; lane++) channel_cfg[TO_UNIT][p].skew[lane] = restart_skew[p][lane];
    #20;
    rx_rst_n = '1;
    wait_links_up("after the lanes were skewed");
    wait_core(200);
    for (int p = 0; p < PORTS; p++) clear_port_counter(p, REG_CRC_ERRORS);
    for (int phase = 0; phase < RESTART_PHASES; phase++) begin
      real offset;
      offset = (phase - 2 + 0.5) * LINK_PERIOD;
      start_align_trial();
      fork
        release_rx_restarted(0, offset);
        release_rx_restarted(1, offset);
        release_rx_restarted(2, offset);
        release_rx_restarted(3, offset);
      join
      end_align_trial($sformatf("after a training restarted twice, rx reset released %0.2f ns into it", offset));
    end
    expect_no_crc_errors("after the restarted trainings");
    note($sformatf("%0d restarted training trials", align_trials));
    drain("after the restarted trainings");
  endtask

  // SEARCH OVER A LOOKALIKE FRAME
  // The channels to the unit are 8 words long, and lane 1 is three words late on ports 0 and 1 and two on ports 2 and 3. The partner sends a
  // frame whose lane 1 carries an even block in its slots and index 0 of an odd block in its
  // control word, and trains from the next word. The rx reset ends 4 to 9 words ahead of that
  // control word, so that lane 1 can hold the frame's slot 0 while the other lanes hold the
  // training's first word, five words later.
  task automatic align_trial_lookalike(int port, int lead);
    realtime built;
    realtime arrival;
    realtime release_at;
    built = partner_status[port].marked_built_at;
    partner_cfg[port].lookalike_retrain = 1;
    `WAIT_CORE_UNTIL(partner_status[port].marked_built_at != built,
                     $sformatf("for partner %0d to send its lookalike frame", port))
    arrival = partner_status[port].marked_built_at + (4 + channel_cfg[TO_UNIT][port].latency + 2) * LINK_PERIOD;
    release_at = arrival - (lead + 2) * LINK_PERIOD + 0.1;
    wait_until(release_at - 2 * core_period, $sformatf("the rx reset of port %0d", port));
    rx_rst_n[port] = 1'b0;
    #(2 * core_period);
    rx_rst_n[port] = 1'b1;
    #(ALIGN_MARK);
    mark_link(port);
  endtask

  task automatic run_lane_lookalike();
    traffic(4'b1111, 0);
    rx_rst_n = '0;
    for (int p = 0; p < PORTS; p++) begin
      channel_cfg[TO_UNIT][p].latency = ALIGN_LATENCY;
      for (int lane = 0; lane < NUM_LANES; lane++) channel_cfg[TO_UNIT][p].skew[lane] = lane == 1 ? 3 - p / 2 : 0;
    end
    #20;
    rx_rst_n = '1;
    wait_links_up("after lane 1 was delayed");
    wait_core(200);
    for (int p = 0; p < PORTS; p++) clear_port_counter(p, REG_CRC_ERRORS);
    for (int round = 0; round < 12; round++) begin
      start_align_trial();
      fork
        align_trial_lookalike(0, 4 + round % 6);
        align_trial_lookalike(1, 4 + (round + 3) % 6);
        align_trial_lookalike(2, 4 + round % 6);
        align_trial_lookalike(3, 4 + (round + 3) % 6);
      join
      end_align_trial($sformatf("after rx resets ahead of a lookalike frame, round %0d", round));
    end
    note($sformatf("%0d lookalike frame trials", align_trials));
    drain("after the lookalike frames");
  endtask
