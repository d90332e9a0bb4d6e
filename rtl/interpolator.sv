// Two-tap fractional delay, gain and saturation to 8-bit soft counts.
// Output slot i weights x(n - D) (window slot i + 1) by 8 - f and x(n - D - 1) (window slot i) by f, which gives a
// delay of exactly D + f/8. The first stage forms the weighted sum, the second the gain product, shift and saturation.
module interpolator
  import lamoille_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic [67:0]  window,
  input  logic [2:0]   fraction,
  input  logic         window_valid,
  input  logic         window_user,
  input  logic [7:0]   gain,

  output logic [127:0] soft_counts,
  output logic         soft_valid,
  output logic         soft_user
);

  logic [3:0]  newer_weight;
  logic [6:0]  weighted [SLOTS];
  logic        weighted_valid;
  logic        weighted_user;

  assign newer_weight = 4'd8 - {1'b0, fraction};

  // weighted sum, at most 8 x 15
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < SLOTS; i++) begin
        weighted[i] <= '0;
      end
    end else begin
      for (int i = 0; i < SLOTS; i++) begin
        weighted[i] <= 7'(newer_weight) * 7'(window[4 * i + 4 +: 4]) + 7'(fraction) * 7'(window[4 * i +: 4]);
      end
    end
  end

  // gain, shift and saturation
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      soft_counts <= '0;
    end else begin
      for (int i = 0; i < SLOTS; i++) begin
        logic [10:0] scaled;
        scaled = 11'((15'(gain) * 15'(weighted[i])) >> 4);
        soft_counts[8 * i +: 8] <= (scaled[10:8] != 3'd0) ? 8'hFF : scaled[7:0];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      weighted_valid <= 1'b0;
      weighted_user <= 1'b0;
      soft_valid <= 1'b0;
      soft_user <= 1'b0;
    end else begin
      weighted_valid <= window_valid;
      weighted_user <= window_user;
      soft_valid <= weighted_valid;
      soft_user <= weighted_user;
    end
  end

endmodule
