package vrt_pkg;

  // sizing
  parameter int PROJ_LANES = 2;
  parameter int REQ_PORTS = 2 * PROJ_LANES;

  // field geometry
  parameter int FIELD_COLS = 240;
  parameter int FIELD_ROWS = 135;
  parameter int STRIPES = 4;
  parameter int STRIPE_COLS = 60;
  parameter int BAND_ROWS = 16;
  parameter int FIELD_BLOCKS = FIELD_COLS * FIELD_ROWS;

  // widths
  parameter int REC_W = 32;
  parameter int BLOCK_W = 64;
  parameter int BEAT_W = 128;
  parameter int COL_W = 6;
  parameter int ROW_W = 8;
  parameter int STRIPE_W = 2;
  parameter int EDGE_W = 40;
  parameter int RR_W = 320;

  // record fields
  parameter int VX_LSB = 0;
  parameter int VX_W = 10;
  parameter int VY_LSB = 10;
  parameter int VY_W = 9;
  parameter int DEPTH_LSB = 19;
  parameter int DEPTH_W = 4;
  parameter int CONF_LSB = 23;
  parameter int CONF_W = 8;
  parameter int SRC_BIT = 31;

  // configuration words
  parameter int OPCODE_LSB = 60;
  parameter logic [3:0] OP_FIELD_START = 4'h1;
  parameter int PHASE_LSB = 0;
  parameter int PHASE_W = 6;
  parameter int FIELD_NUM_LSB = 8;
  parameter int FIELD_NUM_W = 4;

  // link credits
  parameter int XBAR_QUEUE_DEPTH = 4;
  parameter int LANE_FIFO_DEPTH = 4;
  parameter int COLLECT_FIFO_DEPTH = 4;

  // reset
  parameter int FLAG_CLEAR_CYCLES = 16;

endpackage
