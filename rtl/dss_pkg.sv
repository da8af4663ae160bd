package dss_pkg;

  // sizing
  localparam int COLUMNS = 32;
  localparam int LANES = 4;
  localparam int LANE_WIDTH = 64;
  localparam int LANE_ROWS = 64;
  localparam int BEATS_PER_ROW = LANE_WIDTH / COLUMNS;
  localparam int BEATS_PER_PASS = LANE_ROWS * BEATS_PER_ROW;
  localparam int COV_BITS = 4 * COLUMNS;
  localparam int SHOT_WORDS = 256;
  localparam int SLOTS = 4;

  // coarse grid
  localparam int PITCH = 16;
  localparam int GRID_X = 17;
  localparam int GRID_Y = 5;
  localparam int MAP_X = 25;
  localparam int MAP_Y = 13;
  localparam int MAP_WORDS_PER_LINE = 7;
  localparam int FACTOR_WORDS_PER_ROW = 5;
  localparam int LANE_FACTORS = 10;

  // arithmetic
  localparam int FACTOR_ONE = 4096;
  localparam int DOSE_MAX = 30;

  // ring register map
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CONTROL = 8'h01;
  localparam logic [7:0] REG_STATUS = 8'h02;
  localparam logic [7:0] REG_REVISION = 8'h03;
  localparam logic [7:0] REG_RING_CUTS = 8'h04;
  localparam logic [7:0] REG_KERNEL0 = 8'h10;
  localparam logic [7:0] REG_KERNEL1 = 8'h11;
  localparam logic [7:0] REG_KERNEL2 = 8'h12;
  localparam logic [7:0] REG_KERNEL3 = 8'h13;
  localparam logic [7:0] REG_KERNEL4 = 8'h14;
  localparam logic [7:0] REG_NUM_LO = 8'h18;
  localparam logic [7:0] REG_NUM_HI = 8'h19;
  localparam logic [7:0] REG_BASE_LO = 8'h1a;
  localparam logic [7:0] REG_BASE_HI = 8'h1b;
  localparam logic [7:0] REG_GAIN = 8'h1c;
  localparam logic [7:0] REG_LANE = 8'h20;
  localparam logic [7:0] REG_LANE_MIRROR = 8'h21;
  localparam logic [7:0] REG_LANE_BLANK = 8'h22;
  localparam logic [7:0] ID_VALUE = 8'hd5;
  // 0x03 reads 0 in releases 1.0 and 1.1, 1 in 1.2 and 2.0, and 2 from 2.1 on
  localparam logic [7:0] REVISION_VALUE = 8'h02;

  // configuration word carried from the ring domain to the core; bits 89:82 hold the
  // per-lane mirror (85:82) and blank (89:86) bits of release 1.2, above the older fields
  localparam int CFG_BITS = 90;

endpackage
