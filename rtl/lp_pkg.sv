// Sizes and field positions shared by every Dione-LP module.
package lp_pkg;

  // SIZING
  localparam int NUM_VC = 4;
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
  localparam int TP_EXPECTED_LO = 8;
  localparam int TP_ACCEPTED_LO = 16;
  localparam int TP_FREED_LO = 64;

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
