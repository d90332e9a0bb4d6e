package lamoille_pkg;

  // correlator lanes per channel, 4 or 8
  localparam int CORRELATOR_LANES = 4;

  localparam int SLOTS = 16;
  localparam int BINS = 64;
  localparam int OFFSET_BITS = 15;

  // register file
  localparam logic [31:0] BLOCK_ID = 32'h4C42_0100;

  // settings moved to clk_core, and status moved back to aclk
  localparam int SETTINGS_BITS = 67;
  localparam int STATUS_BITS = 122;

endpackage
