// Shared sizes and latencies
package as_pkg;

  // stream and store words
  localparam int CAND_W = 128;
  localparam int HIT_W = 64;
  localparam int TUSER_W = 16;
  localparam int HIT_WORD_W = 34;
  localparam int FIT_WORD_W = 64;
  localparam int LAYERS = 16;
  localparam int SLOTS_PER_ENGINE = 256;

  // candidate bits that an engine keeps, the slots and the ID
  localparam int LIST_W = CAND_W - 4;

  // configuration set
  localparam int RADIUS_W = 8;
  localparam int CONFIG_W = 5 + 2 + 8 + 8 + 8 + LAYERS * RADIUS_W;

  // fit sums
  localparam int SX_W = 12;
  localparam int SXX_W = 20;
  localparam int SY_W = 20;
  localparam int SXY_W = 28;
  localparam int SYY_W = 35;
  localparam int CHI_W = 16;
  localparam int SCORE_W = 12;
  localparam int BUCKET_W = 6;

  // pipeline depths of the arithmetic units, in cycles from input to output
  localparam int TERM_LATENCY = 1;
  localparam int SOLVER_LATENCY = 5;
  localparam int SCORER_LATENCY = 9;

  // counters
  localparam int COUNT_W = 16;
  localparam int ENGINE_COUNTERS = 9;

endpackage
