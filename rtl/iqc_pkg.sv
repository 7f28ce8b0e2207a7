package iqc_pkg;

  localparam int LANES = 3;
  localparam int CHAINS = 4;
  localparam int GAINS = 4;
  localparam int POINTS = 64;
  localparam int TAPS = 16;
  localparam int SLOTS_PER_GAIN = (POINTS + LANES - 1) / LANES;
  localparam int SLOT_CYCLES = 1024;

endpackage
