// Retry buffer, slot-valid table and the six-stage replay pipeline of the transmitter.
module lp_tx_replay
  import lp_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // STORE FROM THE FRAME BUILDER
  input  logic              store_valid,
  input  logic [7:0]        store_address,
  input  logic [FLIT_W-1:0] store_flit,
  input  logic              table_write,
  input  logic [5:0]        table_index,
  input  logic [3:0]        table_mask,

  // CONTROL
  input  logic              start,
  input  logic [SEQ_W-1:0]  start_seq,
  input  logic              abort,
  input  logic [SEQ_W-1:0]  next_seq,
  input  logic [SEQ_W-1:0]  acked,
  input  logic [4:0]        fifo_count,
  input  logic [2:0]        builder_remaining,
  output logic              active,

  // CONTROL WORD FIELDS
  input  logic [17:0]       control_fields,
  output logic              control_formed,

  // OUTPUT WORD
  output logic              out_valid,
  output logic              out_first,
  output logic [WORD_W-1:0] out_word,

  // ECC
  input  logic              inj_arm,
  input  logic              inj_double,
  input  logic [7:0]        inj_bit_a,
  input  logic [7:0]        inj_bit_b,
  output logic              inj_done,
  output logic              ecc_corrected,
  output logic              ecc_detected
);

  localparam int SLOTS = 4;
  localparam int SIDE_W = SB_VC_LO + VC_W;   // head, tail and VC

  // Token of the pipeline: one per link word, slot or control.
  typedef struct packed {
    logic             valid;
    logic             control;
    logic [1:0]       slot;
    logic [SEQ_W-1:0] seq;
    logic [3:0]       mask;
    logic             read;
    logic             idle;
    logic             first;
  } token_t;

  logic [3:0]        slot_table [RETRY_FRAMES];
  logic [SIDE_W-1:0] side_table [RETRY_SLOTS];
  logic [SIDE_W-1:0] stage2_side;
  logic [SIDE_W-1:0] stage3_side;

  logic              write_valid;
  logic [7:0]        write_address;
  logic [FLIT_W-1:0] write_flit;

  logic              issuing;
  logic [SEQ_W-1:0]  issue_seq;
  logic [2:0]        issue_pos;
  logic [3:0]        issue_mask;
  logic              closing;
  logic              restart_pending;
  logic [SEQ_W-1:0]  restart_seq;
  logic [SEQ_W-1:0]  unacked;
  logic [SEQ_W-1:0]  restart_from;
  logic [SEQ_W-1:0]  following_seq;
  logic [SEQ_W-1:0]  following_from;

  logic              out_open;
  logic              keep1;
  logic              keep2;
  logic              keep3;
  logic              keep4;
  logic              closing_needed;

  logic [SEQ_W-1:0]  current_seq;
  logic [2:0]        current_pos;
  logic [3:0]        current_mask;
  logic              current_closing;
  logic              current_first;
  logic              issue_ready;
  logic [5:0]        committed_words;
  logic              budget_ok;
  logic              issue_now;
  token_t            token;

  token_t            stage1;
  token_t            stage2;
  token_t            stage3;
  logic              stage4_valid;
  logic              stage4_control;
  logic              stage4_first;
  logic [WORD_W-1:0] stage4_word;

  logic [FLIT_W-1:0] read_flit;
  logic              read_corrected;
  logic              read_detected;

  logic [SB_W-1:0]   sideband_collect [SLOTS];
  logic [WORD_W-1:0] formed_word;
  logic [SB_W-1:0]   formed_sideband;
  logic [31:0]       crc_state;
  logic [31:0]       crc_start;
  logic [31:0]       crc_next;
  logic              form_now;

  // STORE REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= store_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (store_valid) begin
      write_address <= store_address;
      write_flit <= store_flit;
    end
  end

  // SLOT-VALID TABLE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int f = 0; f < RETRY_FRAMES; f++) begin
        slot_table[f] <= '0;
      end
    end else if (table_write) begin
      slot_table[table_index] <= table_mask;
    end
  end

  // HEAD, TAIL AND VC TABLE
  // A replayed flit takes head, tail and VC from these flops and not from the retry
  // buffer, so a double error in a stored sideband poisons the flit but cannot move it to
  // another VC or packet at the partner.
  always_ff @(posedge clk) begin
    if (write_valid) begin
      side_table[write_address] <= write_flit[PAYLOAD_W +: SIDE_W];
    end
  end

  // ACKED FRAMES
  // A frame that an ack frees while the replay runs is skipped at the next frame boundary,
  // and the replay ends once acked reaches next_seq. The end test compares the registers
  // alone, which gives the same result as comparing the chosen sequence.
  assign unacked = next_seq - acked;
  assign following_seq = issue_seq + 1'b1;
  assign following_from = ((following_seq - acked) <= unacked) ? following_seq : acked;
  assign restart_from = ((restart_seq - acked) <= unacked) ? restart_seq : acked;

  // PIPELINE CUT
  // A new request keeps only the rest of the frame already on the output. Tokens behind
  // its control word are dropped, and a frame whose control word is not yet issued is
  // finished with empty slots and an idle control word before the new replay.
  assign keep4 = out_open;
  assign keep3 = keep4 && !(stage4_valid && stage4_control);
  assign keep2 = keep3 && !(stage3.valid && stage3.control);
  assign keep1 = keep2 && !(stage2.valid && stage2.control);
  assign closing_needed = keep1 && !(stage1.valid && stage1.control);

  // ISSUE
  always_comb begin
    current_seq = issue_seq;
    current_pos = issue_pos;
    current_closing = closing;
    current_first = 1'b0;
    issue_ready = issuing;
    if (start && !closing_needed) begin
      current_seq = start_seq;
      current_pos = 3'd0;
      current_closing = 1'b0;
      current_first = 1'b1;
      issue_ready = 1'b1;
    end else if (start) begin
      current_closing = 1'b1;
      issue_ready = 1'b1;
    end
    current_mask = (current_pos == 3'd0) ? slot_table[current_seq[5:0]] : issue_mask;
  end

  // Words promised to the FIFO: its count, every token in flight, and the rest of the
  // frame the builder is closing. The first token of a request goes in without a test, so
  // that its six-cycle path holds. Every later one waits until fewer than the normal fill
  // of 8 words are promised, which keeps the rest of the FIFO for a frame being closed and
  // the first word of the next request.
  assign committed_words = 6'(fifo_count) + 6'(stage1.valid) + 6'(stage2.valid) + 6'(stage3.valid)
                           + 6'(stage4_valid) + 6'(builder_remaining);
  assign budget_ok = start || (committed_words < 6'(TX_FIFO_NORMAL));
  assign issue_now = issue_ready && budget_ok && !abort;

  always_comb begin
    token.valid = issue_now;
    token.control = (current_pos == 3'd4);
    token.slot = current_pos[1:0];
    token.seq = current_seq;
    token.mask = current_closing ? 4'd0 : current_mask;
    token.read = (current_pos != 3'd4) && !current_closing && current_mask[current_pos[1:0]];
    token.idle = current_closing;
    token.first = current_first;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      issuing <= 1'b0;
      issue_seq <= '0;
      issue_pos <= '0;
      issue_mask <= '0;
      closing <= 1'b0;
      restart_pending <= 1'b0;
      restart_seq <= '0;
    end else begin
      if (start && closing_needed) begin
        restart_pending <= 1'b1;
        restart_seq <= start_seq;
      end else if (start) begin
        restart_pending <= 1'b0;
      end

      if (issue_now) begin
        issue_mask <= current_mask;
        if (current_pos != 3'd4) begin
          issuing <= 1'b1;
          issue_seq <= current_seq;
          issue_pos <= current_pos + 3'd1;
          closing <= current_closing;
        end else if (start && closing_needed) begin
          issuing <= 1'b1;
          issue_seq <= start_seq;
          issue_pos <= 3'd0;
          closing <= 1'b0;
          restart_pending <= 1'b0;
        end else if (restart_pending) begin
          issuing <= (restart_seq != next_seq) && (acked != next_seq);
          issue_seq <= restart_from;
          issue_pos <= 3'd0;
          closing <= 1'b0;
          restart_pending <= 1'b0;
        end else begin
          issuing <= (following_seq != next_seq) && (acked != next_seq);
          issue_seq <= following_from;
          issue_pos <= 3'd0;
          closing <= 1'b0;
        end
      end else if (start) begin
        issuing <= 1'b1;
        issue_seq <= current_seq;
        issue_pos <= current_pos;
        closing <= current_closing;
      end
    end
  end

  // STAGES 1 TO 3
  always_ff @(posedge clk) begin
    stage2_side <= side_table[{stage1.seq[5:0], stage1.slot}];
    stage3_side <= stage2_side;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      stage1 <= '0;
      stage2 <= '0;
      stage3 <= '0;
    end else begin
      stage1 <= token;
      stage2 <= stage1;
      stage3 <= stage2;
      if (start && !keep1) begin
        stage2.valid <= 1'b0;
      end
      if (start && !keep2) begin
        stage3.valid <= 1'b0;
      end
    end
  end

  lp_retry_ram u_ram (
    .clk             (clk),
    .rst_n           (rst_n),
    .write_valid     (write_valid),
    .read_valid      (stage1.valid && stage1.read && !abort && !(start && !keep1)),
    .address         (write_valid ? write_address : {stage1.seq[5:0], stage1.slot}),
    .write_flit      (write_flit),
    .read_flit       (read_flit),
    .read_corrected  (read_corrected),
    .read_detected   (read_detected),
    .inj_arm         (inj_arm),
    .inj_double      (inj_double),
    .inj_bit_a       (inj_bit_a),
    .inj_bit_b       (inj_bit_b),
    .inj_done        (inj_done)
  );

  assign ecc_corrected = read_corrected;
  assign ecc_detected = read_detected;

  // STAGE 4: WORD AND REPLAY CRC
  assign form_now = stage3.valid && !(start && !keep3) && !abort;
  assign formed_sideband = stage3.read ? {read_flit[FLIT_W-1:PAYLOAD_W+SIDE_W], stage3_side} : '0;

  always_comb begin
    formed_word = '0;
    if (!stage3.control) begin
      if (stage3.read) begin
        formed_word = read_flit[PAYLOAD_W-1:0];
      end
    end else begin
      formed_word[CW_ACK_LO +: 18] = control_fields;
      if (!stage3.idle) begin
        formed_word[CW_SLOTS_LO +: 4] = stage3.mask;
        formed_word[CW_SEQ_LO +: SEQ_W] = stage3.seq;
        for (int s = 0; s < SLOTS; s++) begin
          formed_word[CW_SB_LO + SB_W * s +: SB_W] = sideband_collect[s];
        end
      end
    end
  end

  assign crc_start = (!stage3.control && (stage3.slot == 2'd0)) ? 32'hFFFF_FFFF : crc_state;

  lp_crc32 u_crc (
    .state      (crc_start),
    .data       (formed_word),
    .control    (stage3.control),
    .next_state (crc_next)
  );

  always_ff @(posedge clk) begin
    if (form_now) begin
      crc_state <= crc_next;
      if (!stage3.control) begin
        sideband_collect[stage3.slot] <= formed_sideband;
      end
    end
  end

  assign control_formed = form_now && stage3.control;

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      stage4_valid <= 1'b0;
      stage4_control <= 1'b0;
      stage4_first <= 1'b0;
    end else begin
      stage4_valid <= form_now;
      stage4_control <= stage3.control;
      stage4_first <= stage3.first;
    end
  end

  always_ff @(posedge clk) begin
    if (form_now) begin
      stage4_word <= formed_word;
      if (stage3.control) begin
        stage4_word[31:0] <= ~crc_next;
      end
    end
  end

  // STAGE 5: FIFO WRITE
  assign out_valid = stage4_valid && !(start && !keep4) && !abort;
  assign out_first = stage4_first;
  assign out_word = stage4_word;

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      out_open <= 1'b0;
    end else if (out_valid) begin
      out_open <= !stage4_control;
    end
  end

  assign active = issuing || restart_pending || stage1.valid || stage2.valid || stage3.valid || stage4_valid;

  // CHECKS
  logic uncut;

  assign uncut = !start && !abort;

  // The first word of a replay that is issued in its request cycle reaches the FIFO four
  // cycles later, unless a newer request or a retrain cuts it.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    ($past(issue_now && current_first, 4) && $past(uncut, 3) && $past(uncut, 2) && $past(uncut, 1) && uncut)
    |-> (out_valid && stage4_first));

  // A request on an idle pipeline is never held back.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (start && !active && !abort) |-> (issue_now && current_first));

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (start && closing_needed) |-> (issuing && (issue_pos != 3'd0)));

endmodule
