// One link port: PHY lanes, link protocol, crossings and the ring stop.
module lp_port
  import lp_pkg::*;
(
  input  logic                        core_clk,
  input  logic                        core_rst_n,
  input  logic                        ring_clk,
  input  logic                        ring_rst_n,

  input  logic                        rx_clk,
  input  logic                        rx_rst_n,
  input  logic [WORD_W-1:0]           rx_data,
  input  logic [NUM_LANES-1:0]        rx_valid,

  input  logic                        tx_clk,
  input  logic                        tx_rst_n,
  output logic [WORD_W-1:0]           tx_data,
  output logic [NUM_LANES-1:0]        tx_valid,
  output logic [NUM_LANES-1:0]        tx_fclk,

  output logic                        rxf_valid,
  output logic [FLIT_W-1:0]           rxf_flit,
  input  logic                        rxf_free_valid,
  input  logic [VC_W-1:0]             rxf_free_vc,

  input  logic                        txf_valid,
  input  logic [FLIT_W-1:0]           txf_flit,
  input  logic                        txf_ready,
  output logic                        txf_credit_valid,
  output logic [VC_W-1:0]             txf_credit_vc,

  input  logic                        ring_in_valid,
  input  logic [RING_W-1:0]           ring_in_data,
  output logic                        ring_out_valid,
  output logic [RING_W-1:0]           ring_out_data,

  input  logic                        scan_en,
  input  logic                        test_mode,
  input  logic [PORT_SCAN_CHAINS-1:0] scan_in,
  output logic [PORT_SCAN_CHAINS-1:0] scan_out
);

  // SCAN
  // The chains are stitched after placement and replace this tie.
  assign scan_out = '0;

  // RESETS
  // The core reset is registered here like every other core port, so the
  // partition leaves reset one core cycle after the logic that drives it. The
  // rx and tx domains also reset with the core, and the core side of each
  // crossing is released only after its PHY side.
  logic core_reset_n;
  logic rx_reset_n;
  logic rx_reset_core_n;
  logic tx_reset_n;
  logic tx_reset_core_n;

  always_ff @(posedge core_clk) begin
    core_reset_n <= core_rst_n;
  end

  lp_reset_sync u_rx_reset (
    .clk       (rx_clk),
    .rst_n_in  (rx_rst_n & core_reset_n),
    .test_mode (test_mode),
    .rst_n_out (rx_reset_n)
  );

  lp_reset_sync u_rx_reset_core (
    .clk       (core_clk),
    .rst_n_in  (rx_reset_n),
    .test_mode (test_mode),
    .rst_n_out (rx_reset_core_n)
  );

  lp_reset_sync u_tx_reset (
    .clk       (tx_clk),
    .rst_n_in  (tx_rst_n & core_reset_n),
    .test_mode (test_mode),
    .rst_n_out (tx_reset_n)
  );

  lp_reset_sync u_tx_reset_core (
    .clk       (core_clk),
    .rst_n_in  (tx_reset_n),
    .test_mode (test_mode),
    .rst_n_out (tx_reset_core_n)
  );

  // BOUNDARY REGISTERS
  logic              rxf_valid_link;
  logic [FLIT_W-1:0] rxf_flit_link;
  logic              free_valid;
  logic [VC_W-1:0]   free_vc;
  logic              router_valid;
  logic [FLIT_W-1:0] router_flit;
  logic              router_ready;
  logic              credit_valid;
  logic [VC_W-1:0]   credit_vc;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      rxf_valid <= 1'b0;
      free_valid <= 1'b0;
      router_valid <= 1'b0;
      router_ready <= 1'b0;
      txf_credit_valid <= 1'b0;
    end else begin
      rxf_valid <= rxf_valid_link;
      free_valid <= rxf_free_valid;
      router_valid <= txf_valid;
      router_ready <= txf_ready;
      txf_credit_valid <= credit_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    rxf_flit <= rxf_flit_link;
    free_vc <= rxf_free_vc;
    router_flit <= txf_flit;
    txf_credit_vc <= credit_vc;
  end

  // RECEIVE PATH
  logic              lane_word_valid;
  logic              lane_word_train;
  logic [WORD_W-1:0] lane_word_data;
  logic              lane_aligned;
  logic              word_valid;
  logic              word_train;
  logic [WORD_W-1:0] word_data;
  logic              rx_up;
  logic              realign_at_lane;

  lp_rx_lane u_rx_lane (
    .clk            (rx_clk),
    .rst_n          (rx_reset_n),
    .test_mode      (test_mode),
    .rx_data        (rx_data),
    .rx_valid       (rx_valid),
    .realign_toggle (realign_at_lane),
    .word_valid     (lane_word_valid),
    .word_train     (lane_word_train),
    .word_data      (lane_word_data),
    .aligned        (lane_aligned)
  );

  lp_rx_cross u_rx_cross (
    .wr_clk    (rx_clk),
    .wr_rst_n  (rx_reset_n),
    .test_mode (test_mode),
    .wr_valid  (lane_word_valid),
    .wr_train  (lane_word_train),
    .wr_data   (lane_word_data),
    .rd_clk    (core_clk),
    .rd_rst_n  (rx_reset_core_n),
    .rd_valid  (word_valid),
    .rd_train  (word_train),
    .rd_data   (word_data)
  );

  lp_sync u_aligned_sync (
    .clk   (core_clk),
    .rst_n (rx_reset_core_n),
    .d     (lane_aligned),
    .q     (rx_up)
  );

  // LINK TO LINK
  logic                      core_reset_pending;
  logic                      receiver_up;
  logic                      ack_valid;
  logic [SEQ_W-1:0]          ack_seq;
  logic                      ack_nack;
  logic                      nack_request;
  logic [SEQ_W-1:0]          expected_seq;
  logic [NUM_VC*COUNT_W-1:0] accepted_counts;
  logic [NUM_VC*COUNT_W-1:0] freed_counts;
  logic                      frame_good;
  logic                      align_loss;
  logic                      block_valid;
  logic                      block_core_reset;
  logic                      block_rx_aligned;
  logic                      block_reset_seen;
  logic [EPOCH_W-1:0]        block_echo_epoch;
  logic                      block_echo_wide;
  logic                      last_core_reset;
  logic [SEQ_W-1:0]          partner_expected;
  logic [NUM_VC*COUNT_W-1:0] block_accepted;
  logic [NUM_VC*COUNT_W-1:0] block_freed;
  logic                      partner_reset;
  logic                      reset_seen;
  logic [EPOCH_W-1:0]        reset_seen_epoch;

  // RECEIVE LINK
  logic               far_credit_valid;
  logic [VC_W-1:0]    far_credit_vc;
  logic [COUNT_W-1:0] far_credit_count;
  logic               crc_error;
  logic               seq_error;
  logic               flit_rx;
  logic               rx_aligned_status;
  logic               partner_reset_seen;

  lp_rx_link u_rx_link (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .rx_flush           (!rx_reset_core_n),
    .word_valid         (word_valid),
    .word_train         (word_train),
    .word_data          (word_data),
    .rx_up              (rx_up),
    .rxf_valid          (rxf_valid_link),
    .rxf_flit           (rxf_flit_link),
    .free_valid         (free_valid),
    .free_vc            (free_vc),
    .far_credit_valid   (far_credit_valid),
    .far_credit_vc      (far_credit_vc),
    .far_credit_count   (far_credit_count),
    .crc_error          (crc_error),
    .seq_error          (seq_error),
    .flit_rx            (flit_rx),
    .rx_aligned_status  (rx_aligned_status),
    .partner_reset_seen (partner_reset_seen),
    .core_reset_pending (core_reset_pending),
    .receiver_up        (receiver_up),
    .ack_valid          (ack_valid),
    .ack_seq            (ack_seq),
    .ack_nack           (ack_nack),
    .nack_request       (nack_request),
    .expected_seq       (expected_seq),
    .accepted_counts    (accepted_counts),
    .freed_counts       (freed_counts),
    .frame_good         (frame_good),
    .align_loss         (align_loss),
    .block_valid        (block_valid),
    .block_core_reset   (block_core_reset),
    .block_rx_aligned   (block_rx_aligned),
    .block_reset_seen   (block_reset_seen),
    .block_echo_epoch   (block_echo_epoch),
    .block_echo_wide    (block_echo_wide),
    .last_core_reset    (last_core_reset),
    .partner_expected   (partner_expected),
    .block_accepted     (block_accepted),
    .block_freed        (block_freed),
    .partner_reset      (partner_reset),
    .reset_seen         (reset_seen),
    .reset_seen_epoch   (reset_seen_epoch)
  );

  // REALIGN REQUEST
  // A bad-frame run toggles this flop, so the one-cycle event survives the
  // crossing into rx_clk.
  logic realign_toggle;

  always_ff @(posedge core_clk) begin
    if (!rx_reset_core_n) begin
      realign_toggle <= 1'b0;
    end else if (align_loss) begin
      realign_toggle <= !realign_toggle;
    end
  end

  lp_sync u_realign_sync (
    .clk   (rx_clk),
    .rst_n (rx_reset_n),
    .d     (realign_toggle),
    .q     (realign_at_lane)
  );

  // TRANSMIT QUEUES
  logic                      flit_valid;
  logic [FLIT_W-1:0]         flit;
  logic                      flit_take;
  logic                      load_counts;
  logic                      load_freed;
  logic [NUM_VC*COUNT_W-1:0] far_accepted;
  logic [NUM_VC*COUNT_W-1:0] far_freed;
  logic                      drop_window;

  lp_tx_queue u_tx_queue (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .test_mode        (test_mode),
    .txf_valid        (router_valid),
    .txf_flit         (router_flit),
    .txf_ready        (router_ready),
    .txf_credit_valid (credit_valid),
    .txf_credit_vc    (credit_vc),
    .flit_valid       (flit_valid),
    .flit             (flit),
    .flit_take        (flit_take),
    .far_credit_valid (far_credit_valid),
    .far_credit_vc    (far_credit_vc),
    .far_credit_count (far_credit_count),
    .load_counts      (load_counts),
    .load_freed       (load_freed),
    .far_accepted     (far_accepted),
    .far_freed        (far_freed),
    .drop_window      (drop_window)
  );

  // TRANSMIT LINK
  logic               tx_up;
  logic               fifo_wr_valid;
  logic [WORD_W-1:0]  fifo_wr_data;
  logic [4:0]         fifo_count;
  logic [15:0]        replay_timeout;
  logic               inj_arm;
  logic               inj_double;
  logic [7:0]         inj_bit_a;
  logic [7:0]         inj_bit_b;
  logic               inj_done;
  logic               ecc_corrected;
  logic               ecc_detected;
  logic               replay_start;
  logic               timer_replay;
  logic               flit_tx;
  logic               frames_lost_valid;
  logic [COUNT_W-1:0] frames_lost_count;
  logic               link_up;

  lp_sync u_tx_up_sync (
    .clk   (core_clk),
    .rst_n (core_reset_n),
    .d     (tx_reset_core_n),
    .q     (tx_up)
  );

  lp_tx_link u_tx_link (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .tx_up              (tx_up),
    .flit_valid         (flit_valid),
    .flit               (flit),
    .flit_take          (flit_take),
    .fifo_wr_valid      (fifo_wr_valid),
    .fifo_wr_data       (fifo_wr_data),
    .fifo_count         (fifo_count),
    .load_counts        (load_counts),
    .load_freed         (load_freed),
    .far_accepted       (far_accepted),
    .far_freed          (far_freed),
    .drop_window        (drop_window),
    .replay_timeout     (replay_timeout),
    .inj_arm            (inj_arm),
    .inj_double         (inj_double),
    .inj_bit_a          (inj_bit_a),
    .inj_bit_b          (inj_bit_b),
    .inj_done           (inj_done),
    .ecc_corrected      (ecc_corrected),
    .ecc_detected       (ecc_detected),
    .replay_start       (replay_start),
    .timer_replay       (timer_replay),
    .flit_tx            (flit_tx),
    .frames_lost_valid  (frames_lost_valid),
    .frames_lost_count  (frames_lost_count),
    .link_up            (link_up),
    .core_reset_pending (core_reset_pending),
    .receiver_up        (receiver_up),
    .ack_valid          (ack_valid),
    .ack_seq            (ack_seq),
    .ack_nack           (ack_nack),
    .nack_request       (nack_request),
    .expected_seq       (expected_seq),
    .accepted_counts    (accepted_counts),
    .freed_counts       (freed_counts),
    .frame_good         (frame_good),
    .align_loss         (align_loss),
    .block_valid        (block_valid),
    .block_core_reset   (block_core_reset),
    .block_rx_aligned   (block_rx_aligned),
    .block_reset_seen   (block_reset_seen),
    .block_echo_epoch   (block_echo_epoch),
    .block_echo_wide    (block_echo_wide),
    .last_core_reset    (last_core_reset),
    .partner_expected   (partner_expected),
    .block_accepted     (block_accepted),
    .block_freed        (block_freed),
    .partner_reset      (partner_reset),
    .reset_seen         (reset_seen),
    .reset_seen_epoch   (reset_seen_epoch)
  );

  // TRANSMIT PATH
  logic              read_enable;
  logic              read_empty;
  logic [WORD_W-1:0] read_data;

  lp_tx_cross u_tx_cross (
    .wr_clk    (core_clk),
    .wr_rst_n  (tx_reset_core_n),
    .test_mode (test_mode),
    .wr_valid  (fifo_wr_valid),
    .wr_data   (fifo_wr_data),
    .wr_count  (fifo_count),
    .rd_clk    (tx_clk),
    .rd_rst_n  (tx_reset_n),
    .rd_en     (read_enable),
    .rd_empty  (read_empty),
    .rd_data   (read_data)
  );

  lp_tx_lane u_tx_lane (
    .clk      (tx_clk),
    .rst_n    (tx_reset_n),
    .rd_empty (read_empty),
    .rd_data  (read_data),
    .rd_en    (read_enable),
    .tx_data  (tx_data),
    .tx_valid (tx_valid),
    .tx_fclk  (tx_fclk)
  );

  // RING STOP AND PORT REGISTERS
  logic        access;
  logic        access_write;
  logic [7:0]  access_addr;
  logic [31:0] access_wdata;
  logic [31:0] access_rdata;

  lp_ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .core_clk       (core_clk),
    .core_rst_n     (core_reset_n),
    .test_mode      (test_mode),
    .access         (access),
    .access_write   (access_write),
    .access_addr    (access_addr),
    .access_wdata   (access_wdata),
    .read_data      (access_rdata)
  );

  lp_port_regs u_port_regs (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .access             (access),
    .access_write       (access_write),
    .access_addr        (access_addr),
    .access_wdata       (access_wdata),
    .read_data          (access_rdata),
    .replay_timeout     (replay_timeout),
    .inj_arm            (inj_arm),
    .inj_double         (inj_double),
    .inj_bit_a          (inj_bit_a),
    .inj_bit_b          (inj_bit_b),
    .inj_done           (inj_done),
    .link_up            (link_up),
    .rx_aligned         (rx_aligned_status),
    .core_reset_pending (core_reset_pending),
    .partner_reset_seen (partner_reset_seen),
    .ecc_corrected      (ecc_corrected),
    .ecc_detected       (ecc_detected),
    .crc_error          (crc_error),
    .seq_error          (seq_error),
    .replay_start       (replay_start),
    .timer_replay       (timer_replay),
    .frames_lost_valid  (frames_lost_valid),
    .frames_lost_count  (frames_lost_count),
    .flit_tx            (flit_tx),
    .flit_rx            (flit_rx)
  );

endmodule
