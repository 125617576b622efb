// Flit format and lane sizes
package sre_pkg;

  localparam int LANES = 8;
  localparam int PORTS = 8;
  localparam int DATA_W = 256;
  localparam int SIDE_W = 25;
  localparam int PAIRS_PER_FLIT = 4;
  localparam int CHUNK_FLITS = 16;
  localparam int SEGMENTS = 16;
  localparam int SLOTS = 16;
  localparam int SEQ_W = 12;
  localparam int STAGING_FLITS = 128;
  localparam int SCAN_CHAINS_LANE = 4;
  localparam int SCAN_CHAINS_TOP = 24;

  // Pairs merged per cycle in every lane; the egress FIFOs are sized from it
  localparam int LANE_MERGE_WIDTH = 2;

  // Sideband bit positions
  localparam int SIDE_SOP = 0;
  localparam int SIDE_SEG_LSB = 1;
  localparam int SIDE_GEN = 5;
  localparam int SIDE_SEQ_LSB = 6;
  localparam int SIDE_FIRST_HOP = 18;
  localparam int SIDE_ERR = 19;
  localparam int SIDE_EOP = 20;
  localparam int SIDE_EOS = 21;
  localparam int SIDE_PAIRS_LSB = 22;

  typedef struct packed {
    logic [2:0] pairs;
    logic eos;
    logic eop;
    logic err;
    logic first_hop;
    logic [SEQ_W-1:0] seq;
    logic gen;
    logic [3:0] seg;
    logic sop;
  } side_t;

  // Lane register indices
  localparam logic [3:0] LREG_CONFIG = 4'h0;
  localparam logic [3:0] LREG_COMMAND = 4'h1;
  localparam logic [3:0] LREG_STATUS = 4'h2;
  localparam logic [3:0] LREG_NBR_DROPS = 4'h3;
  localparam logic [3:0] LREG_LOC_DROPS = 4'h4;
  localparam logic [3:0] LREG_SEG_ERRORS = 4'h5;
  localparam logic [3:0] LREG_SEG_DONE = 4'h6;
  localparam logic [3:0] LREG_BIST_FAIL = 4'h7;
  localparam logic [3:0] LREG_WRITE_ACK = 4'hF;

  // Top register addresses
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_SCRATCH = 12'h001;
  localparam logic [11:0] REG_POWER_ENABLE = 12'h002;
  localparam logic [11:0] REG_POWER_STATUS = 12'h003;
  localparam logic [11:0] REG_NEXT_HOP = 12'h004;
  localparam logic [31:0] ID_VALUE = 32'h5352_4501;

endpackage
