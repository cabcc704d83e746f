// Sizes and field positions shared by every Dione-LP module.
package lp_pkg;

  // SIZING
  localparam int NUM_PORTS = 4;
  localparam int NUM_VC = 2;
  localparam int VC_W = 3;
  localparam int NUM_LANES = 4;
  localparam int LANE_W = 32;
  localparam int WORD_W = 128;
  localparam int PAYLOAD_W = 128;
  localparam int SB_W = 16;
  localparam int FLIT_W = 144;
  localparam int CODED_W = 160;

  // QUEUES AND WINDOWS
  localparam int TXQ_DEPTH = 8;
  localparam int VCQ_DEPTH = 128;
  localparam int VCQ_RESERVED = 4;
  localparam int VCQ_SHARED = VCQ_DEPTH - NUM_VC * VCQ_RESERVED;
  localparam int RETRY_FRAMES = 64;
  localparam int RETRY_SLOTS = 256;
  localparam int SEQ_W = 7;
  localparam int COUNT_W = 7;
  localparam int RX_FIFO_DEPTH = 8;
  localparam int TX_FIFO_DEPTH = 16;
  localparam int TX_FIFO_NORMAL = 8;
  localparam int ROUTER_CREDIT_W = 7;  // router input buffer of up to 127 flits per VC

  // SIDEBAND BITS, RELATIVE TO FLIT[143:128]
  localparam int SB_HEAD = 0;
  localparam int SB_TAIL = 1;
  localparam int SB_VC_LO = 2;
  localparam int SB_ROUTE_LO = 5;
  localparam int SB_POISON = 7;

  // SIDEBAND BITS, ABSOLUTE IN A FLIT
  localparam int F_HEAD = PAYLOAD_W + SB_HEAD;
  localparam int F_TAIL = PAYLOAD_W + SB_TAIL;
  localparam int F_VC_LO = PAYLOAD_W + SB_VC_LO;
  localparam int F_ROUTE_LO = PAYLOAD_W + SB_ROUTE_LO;
  localparam int F_POISON = PAYLOAD_W + SB_POISON;

  // CONTROL WORD FIELDS
  localparam int CW_CRC_LO = 0;
  localparam int CW_SB_LO = 32;
  localparam int CW_SLOTS_LO = 96;
  localparam int CW_SEQ_LO = 100;
  localparam int CW_ACK_LO = 107;
  localparam int CW_NACK = 114;
  localparam int CW_CVC_LO = 115;
  localparam int CW_CCOUNT_LO = 118;

  // TRAINING WORDS
  localparam logic [11:0] TRAIN_MARK = 12'hA5C;
  localparam int TP_CORE_RESET = 0;
  localparam int TP_RX_ALIGNED = 1;
  localparam int TP_RESET_SEEN = 2;
  localparam int TP_EPOCH = 3;
  localparam int TP_ECHO_EPOCH = 4;
  localparam int TP_WIDE_EPOCH = 5;
  localparam int TP_EPOCH_HI = 112;
  localparam int TP_ECHO_EPOCH_HI = 120;
  localparam int EPOCH_W = 8;
  localparam int TP_EXPECTED_LO = 8;
  localparam int TP_ACCEPTED_LO = 16;
  localparam int TP_FREED_LO = 64;

  // SECDED CODE
  // Hsiao columns of data bits 0..71: every weight-3 pattern, then 16 weight-5 patterns
  // picked so that each check bit covers exactly 31 data bits.
  localparam int SECDED_DATA_W = 72;
  localparam int SECDED_CHECK_W = 8;
  localparam logic [0:SECDED_DATA_W-1][SECDED_CHECK_W-1:0] SECDED_COLUMN = {
    8'h07, 8'h0b, 8'h13, 8'h23, 8'h43, 8'h83, 8'h0d, 8'h15,
    8'h25, 8'h45, 8'h85, 8'h19, 8'h29, 8'h49, 8'h89, 8'h31,
    8'h51, 8'h91, 8'h61, 8'ha1, 8'hc1, 8'h0e, 8'h16, 8'h26,
    8'h46, 8'h86, 8'h1a, 8'h2a, 8'h4a, 8'h8a, 8'h32, 8'h52,
    8'h92, 8'h62, 8'ha2, 8'hc2, 8'h1c, 8'h2c, 8'h4c, 8'h8c,
    8'h34, 8'h54, 8'h94, 8'h64, 8'ha4, 8'hc4, 8'h38, 8'h58,
    8'h98, 8'h68, 8'ha8, 8'hc8, 8'h70, 8'hb0, 8'hd0, 8'he0,
    8'hf4, 8'he9, 8'hd3, 8'ha7, 8'h4f, 8'h9e, 8'h3d, 8'h7a,
    8'hf2, 8'he5, 8'hcb, 8'h97, 8'h2f, 8'h5e, 8'hbc, 8'h79
  };

  // REGISTER RING
  localparam int RING_W = 46;
  localparam logic [1:0] RING_READ = 2'd0;
  localparam logic [1:0] RING_WRITE = 2'd1;
  localparam logic [1:0] RING_READ_RESP = 2'd2;
  localparam logic [1:0] RING_WRITE_RESP = 2'd3;

  // SCAN
  localparam int PORT_SCAN_CHAINS = 8;
  localparam int TOP_SCAN_CHAINS = 4;
  localparam int SCAN_CHAINS = 4 * PORT_SCAN_CHAINS + TOP_SCAN_CHAINS;

  // DEFAULTS
  localparam logic [15:0] REPLAY_TIMEOUT_RESET = 16'd1024;
  localparam logic [31:0] PORT_ID = 32'h4C50_0000 + NUM_VC;
  localparam logic [31:0] TOP_ID = 32'h4C50_1000 + NUM_VC;

endpackage
