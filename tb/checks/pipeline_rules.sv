// Cycle rules of the replay and queue read pipelines, bound into the design where the pins cannot see them.
`timescale 1ns/1ps

// REPLAY ISSUE
// In stage 1 a request starts at the current acked and has a frame to send, and its first
// word enters the pipeline without a test. Every later replayed word enters only while fewer
// than 8 words are promised: the FIFO count, stages 1 to 4 and the rest of the frame that
// the builder is closing.
module replay_issue_rules
  import lp_pkg::*;
(
  input logic             clk,
  input logic             rst_n,
  input logic             start,
  input logic [SEQ_W-1:0] start_seq,
  input logic             abort,
  input logic [SEQ_W-1:0] acked,
  input logic [SEQ_W-1:0] next_seq,
  input logic             issue,
  input logic [4:0]       fifo_count,
  input logic [3:0]       stages_valid,
  input logic [2:0]       builder_remaining
);

  localparam int NORMAL_FILL = 8;

  int promised;

  assign promised = int'(fifo_count) + $countones(stages_valid) + int'(builder_remaining);

  a_start_at_acked: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    start && !abort |-> start_seq == acked && acked != next_seq)
    else $error("%0t %m: replay request starts at %0d with acked %0d and next_seq %0d", $realtime,
                $sampled(start_seq), $sampled(acked), $sampled(next_seq));

  a_first_word_untested: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    start && !abort |-> issue)
    else $error("%0t %m: first word of a replay request held back with %0d words promised", $realtime,
                $sampled(promised));

  a_later_words_normal_fill: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    issue && !start |-> promised < NORMAL_FILL)
    else $error("%0t %m: replay word issued with %0d words promised", $realtime, $sampled(promised));

endmodule

// SIX CYCLES FROM REQUEST TO FIFO
// A decoded nack, timer expiry or link-up replay in cycle c has its first word written into
// the transmit FIFO in cycle c+5, unless a newer request or a retrain comes in between.
module replay_path_rule (
  input logic clk,
  input logic rst_n,
  input logic request,
  input logic link_up,
  input logic replay_write,
  input logic fifo_write,
  input logic timer_expired,
  input logic ack_advance
);

  // The timer rule is judged at stage 1 above, so a run that never lets an ack meet an
  // expiry leaves it unjudged. The first meeting in each port is reported.
  bit met;

  always @(posedge clk)
    if (rst_n === 1'b1 && link_up === 1'b1 && timer_expired === 1'b1 && ack_advance === 1'b1 && !met) begin
      met = 1;
      $display("%0t %m: timer expiry in the cycle of an ack", $realtime);
    end

  a_six_cycles: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    request ##1 (!request && link_up) [*4] ##1 link_up |-> replay_write && fifo_write)
    else $error("%0t %m: first word of a replay request not in the transmit FIFO six cycles after it", $realtime);

endmodule

// SIX CYCLES FROM GRANT TO ROUTER PINS
// A grant allocated in cycle g for output o leaves the router pins in cycle g+6 with the VC,
// route, head and tail of the (port, VC) it granted if link_up of the output is high in every
// cycle from g to g+6. Otherwise the flit never reaches the pins.
module queue_read_rule
  import lp_pkg::*;
(
  input logic                                   clk,
  input logic                                   rst_n,
  input logic [NUM_PORTS-1:0][NUM_PORTS-1:0]    output_grant,
  input logic [NUM_PORTS-1:0][NUM_VC-1:0]       pop,
  input logic [NUM_PORTS-1:0][NUM_VC-1:0]       vc_head,
  input logic [NUM_PORTS-1:0][NUM_VC-1:0]       vc_tail,
  input logic [NUM_PORTS-1:0]                   link_up,
  input logic [NUM_PORTS-1:0]                   out_valid,
  input logic [NUM_PORTS-1:0][FLIT_W-1:0]       out_flit
);

  localparam int DEPTH = 6;

  typedef struct packed {
    logic       valid;
    logic [2:0] vc;
    logic       head;
    logic       tail;
  } grant_t;

  grant_t granted [NUM_PORTS][DEPTH];
  int settled;

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      settled = 0;
      for (int o = 0; o < NUM_PORTS; o++)
        for (int s = 0; s < DEPTH; s++) granted[o][s] = '0;
    end else begin
      settled = settled < DEPTH ? settled + 1 : settled;

      // Compare the pins with the grant of six cycles ago.
      for (int o = 0; o < NUM_PORTS; o++) begin
        grant_t oldest;
        oldest = granted[o][DEPTH-1];
        if (settled == DEPTH) begin
          if (out_valid[o] !== (oldest.valid && link_up[o] === 1'b1))
            $error("%0t router output %0d valid %b, six cycles after a grant of %b", $realtime, o, out_valid[o],
                   oldest.valid);
          else if (out_valid[o] === 1'b1
                   && (out_flit[o][F_VC_LO +: VC_W] != oldest.vc || out_flit[o][F_ROUTE_LO +: 2] != 2'(o)
                       || out_flit[o][F_HEAD] != oldest.head || out_flit[o][F_TAIL] != oldest.tail))
            $error("%0t router output %0d flit VC %0d route %0d head %b tail %b, granted VC %0d head %b tail %b",
                   $realtime, o, out_flit[o][F_VC_LO +: VC_W], out_flit[o][F_ROUTE_LO +: 2], out_flit[o][F_HEAD],
                   out_flit[o][F_TAIL], oldest.vc, oldest.head, oldest.tail);
        end
      end

      // Record this cycle's grants. A grant in flight is lost in any cycle of link_up low.
      for (int o = 0; o < NUM_PORTS; o++) begin
        grant_t now;
        now = '0;
        for (int p = 0; p < NUM_PORTS; p++)
          if (output_grant[o][p] === 1'b1)
            for (int v = 0; v < NUM_VC; v++)
              if (pop[p][v] === 1'b1) begin
                now.valid = 1'b1;
                now.vc = 3'(v);
                now.head = vc_head[p][v];
                now.tail = vc_tail[p][v];
              end
        for (int s = DEPTH - 1; s > 0; s--) granted[o][s] = granted[o][s-1];
        granted[o][0] = now;
        for (int s = 0; s < DEPTH; s++) granted[o][s].valid = granted[o][s].valid && link_up[o] === 1'b1;
      end
    end
  end

endmodule

// ECHO CHANGE POSITION
// Records the word of its training block that the port forms next when the partner's epoch
// in its echo changes while reset_seen stays set. The words after word 0 come from the copy
// taken with it, and the runs must reach every word to show that.
module echo_word_probe
  import lp_pkg::*;
  import dione_tb_pkg::*;
(
  input logic               clk,
  input logic               rst_n,
  input logic               reset_seen,
  input logic [EPOCH_W-1:0] reset_seen_epoch,
  input logic [1:0]         train_index
);

  int port;
  logic               last_seen;
  logic [EPOCH_W-1:0] last_epoch;

  initial begin
    string path;
    path = $sformatf("%m");
    port = -1;
    for (int i = 0; i + 6 < path.len(); i++)
      if (path.substr(i, i + 5) == "u_port") port = path[i + 6] - "0";
    if (port < 0 || port >= PORTS) $error("%m: no port number in the instance path");
    echo_probe_bound = 1;
  end

  always @(posedge clk) begin
    if (rst_n === 1'b1 && last_seen === 1'b1 && reset_seen === 1'b1 && reset_seen_epoch !== last_epoch
        && port >= 0 && port < PORTS)
      echo_change_words[port][train_index]++;
    last_seen = rst_n === 1'b1 ? reset_seen : 1'b0;
    last_epoch = reset_seen_epoch;
  end

endmodule

bind lp_tx_link echo_word_probe u_echo_probe (
  .clk              (clk),
  .rst_n            (rst_n),
  .reset_seen       (reset_seen),
  .reset_seen_epoch (reset_seen_epoch),
  .train_index      (train_index)
);

bind lp_tx_replay replay_issue_rules u_issue_rules (
  .clk               (clk),
  .rst_n             (rst_n),
  .start             (start),
  .start_seq         (start_seq),
  .abort             (abort),
  .acked             (acked),
  .next_seq          (next_seq),
  .issue             (token.valid),
  .fifo_count        (fifo_count),
  .stages_valid      ({stage1.valid, stage2.valid, stage3.valid, stage4_valid}),
  .builder_remaining (builder_remaining)
);

bind lp_tx_link replay_path_rule u_path_rule (
  .clk           (clk),
  .rst_n         (rst_n),
  .request       (request),
  .link_up       (link_up),
  .replay_write  (replay_out_valid),
  .fifo_write    (fifo_wr_valid),
  .timer_expired (timer_expired),
  .ack_advance   (ack_advance)
);

bind lp_crossbar queue_read_rule u_read_rule (
  .clk          (clk),
  .rst_n        (rst_n),
  .output_grant (output_grant),
  .pop          (pop),
  .vc_head      (vc_head),
  .vc_tail      (vc_tail),
  .link_up      (link_up),
  .out_valid    (out_valid),
  .out_flit     (out_flit)
);
