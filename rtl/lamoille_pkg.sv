package lamoille_pkg;

  // correlator lanes per channel, 4 or 8
  localparam int CORRELATOR_LANES = 8;

  localparam int SLOTS = 16;
  localparam int BINS = 64;
  localparam int OFFSET_BITS = 15;

endpackage
