// Correlation of the channel bank against the broadcast template, CORRELATOR_LANES lags per pass.
// In pass cycle j every lane multiplies channel bin (j - b) mod 64 by its own template bin and adds the product into
// a 40-bit carry-save accumulator, so lane m ends the pass with C((b + m) mod 64). The template pins are registered in
// c + 1, and in that cycle the raw 20-bit bank entry is read, scaled to sat16(bin >> hist_shift) and registered beside
// the Booth digits. The lanes multiply in c + 2 and accumulate in c + 3. A coarse pass sends its L results one a
// cycle, a fine pass only the late-minus-early discriminator of the lanes either side of lane L/2.
module correlator
  import lamoille_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,

  input  logic [BINS-1:0][19:0]          bank,

  input  logic [CORRELATOR_LANES*16-1:0] template_window,
  input  logic                           template_valid,
  input  logic                           template_first,
  input  logic                           template_last,
  input  logic [5:0]                     search_base,
  input  logic                           search_fine,

  input  logic [3:0]                     hist_shift,
  input  logic [3:0]                     corr_shift,
  input  logic [4:0]                     disc_shift,

  output logic [31:0]                    result_data,
  output logic [5:0]                     result_lag,
  output logic                           result_valid,
  output logic [15:0]                    result_disc,
  output logic                           result_disc_valid
);

  localparam int LANES = CORRELATOR_LANES;
  localparam int EARLY = LANES / 2 - 1;
  localparam int LATE = LANES / 2 + 1;

  logic [15:0] template_bin [LANES];
  logic        valid_reg;
  logic        first_reg;
  logic        last_reg;
  logic [5:0]  base_reg;
  logic        fine_reg;
  logic        pass_start;
  logic        pass_end;
  logic [5:0]  base;
  logic        fine;

  logic [5:0]  read_bin;
  logic [15:0] channel_bin;
  logic        multiply_valid;
  logic        multiply_first;
  logic        multiply_last;

  logic [39:0] product_sum [LANES];
  logic [39:0] product_carry [LANES];
  logic [39:0] accumulator_sum [LANES];
  logic [39:0] accumulator_carry [LANES];
  logic        accumulator_clk;

  logic        pass_done;
  logic [5:0]  pass_base;
  logic        pass_fine;
  logic        coarse_done;

  logic [39:0] difference;
  logic        difference_valid;

  logic [39:0] hold_sum [LANES];
  logic [39:0] hold_carry [LANES];
  logic [3:0]  results_left;
  logic [5:0]  next_lag;
  logic [39:0] total;
  logic [5:0]  total_lag;
  logic        total_valid;
  logic        hold_clk;

  function automatic logic [79:0] compress(input logic [39:0] a, input logic [39:0] b, input logic [39:0] c);
    logic [39:0] sum;
    logic [39:0] carry;
    sum = a ^ b ^ c;
    carry = {(a[38:0] & b[38:0]) | (a[38:0] & c[38:0]) | (b[38:0] & c[38:0]), 1'b0};
    return {carry, sum};
  endfunction

  // Kogge-Stone carry-propagate add
  function automatic logic [39:0] prefix_add(input logic [39:0] a, input logic [39:0] b);
    logic [39:0] generate_bits;
    logic [39:0] propagate_bits;
    logic [39:0] group_generate;
    logic [39:0] group_propagate;
    generate_bits = a & b;
    propagate_bits = a ^ b;
    group_generate = generate_bits;
    group_propagate = propagate_bits;
    for (int span = 1; span < 40; span = span * 2) begin
      for (int i = 39; i >= span; i--) begin
        group_generate[i] = group_generate[i] | (group_propagate[i] & group_generate[i - span]);
        group_propagate[i] = group_propagate[i] & group_propagate[i - span];
      end
    end
    return propagate_bits ^ {group_generate[38:0], 1'b0};
  endfunction

  // template window and pass strobes, cycle c + 1
  always_ff @(posedge clk) begin
    for (int m = 0; m < LANES; m++) begin
      template_bin[m] <= template_window[16 * m +: 16];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_reg <= 1'b0;
      first_reg <= 1'b0;
      last_reg <= 1'b0;
      base_reg <= '0;
      fine_reg <= 1'b0;
    end else begin
      valid_reg <= template_valid;
      first_reg <= template_first;
      last_reg <= template_last;
      base_reg <= search_base;
      fine_reg <= search_fine;
    end
  end

  assign pass_start = valid_reg && first_reg;
  assign pass_end = valid_reg && last_reg;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      base <= '0;
      fine <= 1'b0;
    end else if (pass_start) begin
      base <= base_reg;
      fine <= fine_reg;
    end
  end

  // Channel bin read. The 64:1 mux, the shift and the saturation have c + 1 to themselves, because the Booth rows
  // and the accumulate fill c + 2. The read address is formed from the pins and registered in c + 1, so the mux
  // select comes straight from flops: decoding it after the strobe registers cost 0.6 ns at placement.
  always_ff @(posedge clk) begin
    if (template_valid && template_first) begin
      read_bin <= 6'd0 - search_base;
    end else begin
      read_bin <= read_bin + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    logic [19:0] scaled;
    scaled = bank[read_bin] >> hist_shift;
    channel_bin <= (scaled[19:16] != 4'd0) ? 16'hFFFF : scaled[15:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      multiply_valid <= 1'b0;
      multiply_first <= 1'b0;
      multiply_last <= 1'b0;
    end else begin
      multiply_valid <= valid_reg;
      multiply_first <= pass_start;
      multiply_last <= pass_end;
    end
  end

  // lanes, multiply in c + 2 and accumulate into the register of c + 3
  clock_gate u_accumulator_gate (
    .clk         (clk),
    .enable      (multiply_valid),
    .test_enable (scan_en),
    .gated_clk   (accumulator_clk)
  );

  for (genvar m = 0; m < LANES; m++) begin : g_lane
    booth_multiplier u_multiplier (
      .clk           (clk),
      .multiplier    (template_bin[m]),
      .multiplicand  (channel_bin),
      .product_sum   (product_sum[m]),
      .product_carry (product_carry[m])
    );

    always_ff @(posedge accumulator_clk) begin
      logic [39:0] first_sum;
      logic [39:0] first_carry;
      logic [39:0] added_sum;
      logic [39:0] added_carry;
      {first_carry, first_sum} = compress(product_sum[m], product_carry[m],
                                          multiply_first ? 40'd0 : accumulator_sum[m]);
      {added_carry, added_sum} = compress(first_sum, first_carry, multiply_first ? 40'd0 : accumulator_carry[m]);
      accumulator_sum[m] <= added_sum;
      accumulator_carry[m] <= added_carry;
    end
  end

  // pass end, loop cycle 0 is the cycle after the last accumulate edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_done <= 1'b0;
      pass_base <= '0;
      pass_fine <= 1'b0;
    end else begin
      pass_done <= multiply_last;
      if (pass_end) begin
        pass_base <= base;
        pass_fine <= fine;
      end
    end
  end

  assign coarse_done = pass_done && !pass_fine;

  // late minus early in loop cycle 1, inverting both early rows and adding 2 through the free carry bits
  always_ff @(posedge clk) begin
    if (pass_done && pass_fine) begin
      logic [39:0] first_sum;
      logic [39:0] first_carry;
      logic [39:0] second_sum;
      logic [39:0] second_carry;
      {first_carry, first_sum} = compress(accumulator_sum[LATE], accumulator_carry[LATE], ~accumulator_sum[EARLY]);
      {second_carry, second_sum} = compress(first_sum, first_carry | 40'd1, ~accumulator_carry[EARLY]);
      difference <= prefix_add(second_sum, second_carry | 40'd1);
    end
  end

  // discriminator in loop cycle 2
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      difference_valid <= 1'b0;
      result_disc_valid <= 1'b0;
    end else begin
      difference_valid <= pass_done && pass_fine;
      result_disc_valid <= difference_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (difference_valid) begin
      logic [39:0] scaled;
      scaled = $signed(difference) >>> disc_shift;
      if (scaled[39:15] != {25{scaled[15]}}) begin
        result_disc <= scaled[39] ? 16'h8000 : 16'h7FFF;
      end else begin
        result_disc <= scaled[15:0];
      end
    end
  end

  // Coarse results. The hold bank keeps the carry-save pairs and shifts one lane a cycle towards the single
  // carry-propagate add, so the pass end needs no add per lane.
  clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (coarse_done || results_left != 4'd0),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    for (int m = 0; m < LANES; m++) begin
      if (coarse_done) begin
        hold_sum[m] <= accumulator_sum[m];
        hold_carry[m] <= accumulator_carry[m];
      end else if (m < LANES - 1) begin
        hold_sum[m] <= hold_sum[m + 1];
        hold_carry[m] <= hold_carry[m + 1];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      results_left <= '0;
      next_lag <= '0;
      total_valid <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      if (coarse_done) begin
        results_left <= 4'(LANES);
        next_lag <= pass_base;
      end else if (results_left != 4'd0) begin
        results_left <= results_left - 4'd1;
        next_lag <= next_lag + 6'd1;
      end
      total_valid <= results_left != 4'd0;
      result_valid <= total_valid;
    end
  end

  // The add and the shift with saturation take a cycle each, so the first result leaves in loop cycle 3.
  always_ff @(posedge clk) begin
    if (results_left != 4'd0) begin
      total <= prefix_add(hold_sum[0], hold_carry[0]);
      total_lag <= next_lag;
    end
  end

  always_ff @(posedge clk) begin
    if (total_valid) begin
      logic [39:0] scaled;
      scaled = $signed(total) >>> corr_shift;
      if (scaled[39:31] != {9{scaled[31]}}) begin
        result_data <= scaled[39] ? 32'h8000_0000 : 32'h7FFF_FFFF;
      end else begin
        result_data <= scaled[31:0];
      end
      result_lag <= total_lag;
    end
  end

endmodule
