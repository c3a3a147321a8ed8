package fpn_pkg;

  localparam int LANES = 4;
  localparam int GROUPS = 64 / LANES;
  localparam int COLUMNS_PER_WORD = 8 / LANES;
  localparam int MERGED_WORDS = 32 / COLUMNS_PER_WORD;
  localparam int SMOOTH_WORDS = (30 + COLUMNS_PER_WORD - 1) / COLUMNS_PER_WORD;
  localparam int LANES_PER_FILE = LANES / 2;
  localparam int TAP_WORDS = (9 * LANES + 7) / 8;
  localparam int BIAS_WORDS = LANES / 2;
  localparam int STEP_SLOTS = 64 * GROUPS + 8;
  localparam int GROUP_BITS = $clog2(GROUPS);

endpackage
