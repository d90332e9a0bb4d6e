// Slot alignment within the word.
// The word read is joined with the word read in the cycle before, and the 17 slots x(n - D - 1) to x(n - D + 15)
// of the output word are picked with the slot offset S. Slot k of the window is slot 15 - S + k of the joined pair,
// in which slots 0 to 15 are the previous word and 16 to 31 the current one.
module funnel_shifter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic [63:0] read_data,
  input  logic [63:0] bypass_data,
  input  logic        read_bypass,
  input  logic        current_zero,
  input  logic        previous_zero,
  input  logic [3:0]  slot_offset,
  input  logic [2:0]  fraction_in,
  input  logic        valid_in,
  input  logic        user_in,

  output logic [67:0] window,
  output logic [2:0]  fraction,
  output logic        window_valid,
  output logic        window_user
);

  logic [63:0]  current_word;
  logic [63:0]  previous_word;
  logic [63:0]  previous_kept;
  logic [127:0] joined;
  logic [67:0]  shifted;

  // test_mode selects the bypass copy like W = 0 does, so scan test covers the logic behind the SRAMs without them.
  always_comb begin
    if (current_zero) begin
      current_word = '0;
    end else if (test_mode || read_bypass) begin
      current_word = bypass_data;
    end else begin
      current_word = read_data;
    end
  end

  assign previous_kept = previous_zero ? '0 : previous_word;
  assign joined = {current_word, previous_kept};
  assign shifted = 68'(joined >> {~slot_offset, 2'b00});

  // reset so that no word from before rst_n leaves the channel
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_word <= '0;
      window <= '0;
    end else begin
      previous_word <= current_word;
      window <= shifted;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fraction <= '0;
      window_valid <= 1'b0;
      window_user <= 1'b0;
    end else begin
      fraction <= fraction_in;
      window_valid <= valid_in;
      window_user <= user_in;
    end
  end

endmodule
