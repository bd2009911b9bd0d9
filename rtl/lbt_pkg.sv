package lbt_pkg;

  // size parameter: concurrent sensing beams
  localparam int N_BEAMS = 4;

  // codebook and grant mask
  localparam int N_SUBBANDS = 8;
  localparam int BANK_BEAMS = 16;
  localparam int CODEBOOK_BEAMS = BANK_BEAMS * N_BEAMS;
  localparam int TX_BEAMS = 64;
  localparam int GRANT_BITS = TX_BEAMS * N_SUBBANDS;
  localparam int PAIRS = N_BEAMS * N_SUBBANDS;

  // sample vector
  localparam int STREAMS = 4;
  localparam int IQ_BITS = 64;

  // datapath widths
  localparam int BEAM_BITS = 16;
  localparam int ENERGY_BITS = 32;
  localparam int ACC_BITS = 44;
  localparam int LOG_BITS = 16;

  // noise-floor entry: margin[31:24], floor[23:0] in log2 units, 5 + 13 fraction bits
  localparam int FLOOR_BITS = 24;
  localparam int MARGIN_BITS = 8;
  localparam int FLOOR_EXTRA_FRAC = 13;
  localparam int THRESHOLD_LOG_BITS = 12;

  // window length limits, in vectors
  localparam int WINDOW_DEFAULT = 2048;
  localparam int WINDOW_MIN = 64;
  localparam int WINDOW_MAX = 4096;

  // scan chains: 0 on hclk, 1 and 2 on clk_smp, the rest on clk_core
  localparam int SCAN_CHAINS = 24;

endpackage
