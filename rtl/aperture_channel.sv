// One aperture: delay line, interpolator, histogram and correlator.
module aperture_channel
  import lamoille_pkg::*;
(
  input  logic                           clk_core,
  input  logic                           rst_n,
  input  logic                           test_mode,
  input  logic                           scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0]                     scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]                     scan_out,

  input  logic [63:0]                    ap_tdata,
  input  logic                           ap_tvalid,
  input  logic                           ap_tuser,

  output logic [127:0]                   soft_tdata,
  output logic                           soft_tvalid,
  output logic                           soft_tuser,
  output logic                           soft_tuser_early,

  input  logic [7:0]                     fold_phase,
  input  logic                           fold_end,
  input  logic                           fold_copy,

  input  logic [CORRELATOR_LANES*16-1:0] template_window,
  input  logic                           template_valid,
  input  logic                           template_first,
  input  logic                           template_last,
  input  logic [5:0]                     search_base,
  input  logic                           search_fine,

  output logic [31:0]                    result_data,
  output logic [5:0]                     result_lag,
  output logic                           result_valid,
  output logic [15:0]                    result_disc,
  output logic                           result_disc_valid,

  input  logic [11:0]                    offset_integer,
  input  logic [2:0]                     offset_fraction,

  input  logic [2:0]                     cfg_period_code,
  input  logic [7:0]                     cfg_gain,
  input  logic [3:0]                     cfg_hist_shift,
  input  logic [3:0]                     cfg_corr_shift,
  input  logic [4:0]                     cfg_disc_shift
);

  logic [11:0]          offset_integer_reg;
  logic [2:0]           offset_fraction_reg;
  logic [2:0]           period_code_reg;
  logic [7:0]           gain_reg;
  logic [3:0]           hist_shift_reg;
  logic [3:0]           corr_shift_reg;
  logic [4:0]           disc_shift_reg;

  logic [63:0]          input_word;
  logic                 input_valid;
  logic                 input_user;

  logic [63:0]          read_data;
  logic [63:0]          bypass_data;
  logic                 read_bypass;
  logic                 current_zero;
  logic                 previous_zero;
  logic [3:0]           slot_offset;
  logic [2:0]           read_fraction;
  logic                 read_valid;
  logic                 read_user;

  logic [67:0]          window;
  logic [2:0]           window_fraction;
  logic                 window_valid;
  logic                 window_user;

  logic [127:0]         soft_counts;
  logic                 soft_valid;
  logic                 soft_user;

  logic [BINS-1:0][19:0] bank;

  // Chains are stitched by the flow, so scan_in has no load and scan_out is tied low here.
  assign scan_out = '0;

  // The partition's reset: one stage here re-times the top's synchronized rst_n, so that
  // the top's path ends at this register and the partition's flops are reached from it
  // within a cycle of their own.
  logic local_rst_n;

  reset_stage u_reset_stage (
    .clk      (clk_core),
    .rst_n    (rst_n),
    .test_mode(test_mode),
    .rst_n_out(local_rst_n)
  );

  // offset and settings, registered every cycle
  always_ff @(posedge clk_core or negedge local_rst_n) begin
    if (!local_rst_n) begin
      offset_integer_reg <= '0;
      offset_fraction_reg <= '0;
      period_code_reg <= '0;
      gain_reg <= '0;
      hist_shift_reg <= '0;
      corr_shift_reg <= '0;
      disc_shift_reg <= '0;
    end else begin
      offset_integer_reg <= offset_integer;
      offset_fraction_reg <= offset_fraction;
      period_code_reg <= cfg_period_code;
      gain_reg <= cfg_gain;
      hist_shift_reg <= cfg_hist_shift;
      corr_shift_reg <= cfg_corr_shift;
      disc_shift_reg <= cfg_disc_shift;
    end
  end

  // edge 1
  channel_input u_input (
    .clk        (clk_core),
    .rst_n           (local_rst_n),
    .ap_tdata   (ap_tdata),
    .ap_tvalid  (ap_tvalid),
    .ap_tuser   (ap_tuser),
    .word       (input_word),
    .word_valid (input_valid),
    .word_user  (input_user)
  );

  // edges 2 and 3
  delay_line u_delay_line (
    .clk             (clk_core),
    .rst_n                (local_rst_n),
    .scan_en         (scan_en),
    .word            (input_word),
    .word_valid      (input_valid),
    .word_user       (input_user),
    .offset_integer  (offset_integer_reg),
    .offset_fraction (offset_fraction_reg),
    .read_data       (read_data),
    .bypass_data     (bypass_data),
    .read_bypass     (read_bypass),
    .current_zero    (current_zero),
    .previous_zero   (previous_zero),
    .slot_offset     (slot_offset),
    .fraction        (read_fraction),
    .read_valid      (read_valid),
    .read_user       (read_user)
  );

  // edge 4
  funnel_shifter u_funnel (
    .clk           (clk_core),
    .rst_n              (local_rst_n),
    .test_mode     (test_mode),
    .read_data     (read_data),
    .bypass_data   (bypass_data),
    .read_bypass   (read_bypass),
    .current_zero  (current_zero),
    .previous_zero (previous_zero),
    .slot_offset   (slot_offset),
    .fraction_in   (read_fraction),
    .valid_in      (read_valid),
    .user_in       (read_user),
    .window        (window),
    .fraction      (window_fraction),
    .window_valid  (window_valid),
    .window_user   (window_user)
  );

  // edge 4, the marker ahead of the stream: soft_tuser_early carries the TUSER of the word that soft_tuser carries
  // three cycles later, so that the top can restart its fold phase on the word that carries the marker.
  always_ff @(posedge clk_core or negedge local_rst_n) begin
    if (!local_rst_n) begin
      soft_tuser_early <= 1'b0;
    end else begin
      soft_tuser_early <= read_user;
    end
  end

  // edges 5 and 6
  interpolator u_interpolator (
    .clk          (clk_core),
    .rst_n             (local_rst_n),
    .window       (window),
    .fraction     (window_fraction),
    .window_valid (window_valid),
    .window_user  (window_user),
    .gain         (gain_reg),
    .soft_counts  (soft_counts),
    .soft_valid   (soft_valid),
    .soft_user    (soft_user)
  );

  // edge 7, partition output register
  always_ff @(posedge clk_core or negedge local_rst_n) begin
    if (!local_rst_n) begin
      soft_tdata <= '0;
      soft_tvalid <= 1'b0;
      soft_tuser <= 1'b0;
    end else begin
      soft_tdata <= soft_counts;
      soft_tvalid <= soft_valid;
      soft_tuser <= soft_user;
    end
  end

  histogram u_histogram (
    .clk         (clk_core),
    .rst_n            (local_rst_n),
    .scan_en     (scan_en),
    .soft_word   (soft_tdata),
    .fold_phase  (fold_phase),
    .fold_end    (fold_end),
    .fold_copy   (fold_copy),
    .period_code (period_code_reg),
    .bank        (bank)
  );

  correlator u_correlator (
    .clk               (clk_core),
    .rst_n                  (local_rst_n),
    .scan_en           (scan_en),
    .bank              (bank),
    .template_window   (template_window),
    .template_valid    (template_valid),
    .template_first    (template_first),
    .template_last     (template_last),
    .search_base       (search_base),
    .search_fine       (search_fine),
    .hist_shift        (hist_shift_reg),
    .corr_shift        (corr_shift_reg),
    .disc_shift        (disc_shift_reg),
    .result_data       (result_data),
    .result_lag        (result_lag),
    .result_valid      (result_valid),
    .result_disc       (result_disc),
    .result_disc_valid (result_disc_valid)
  );

endmodule
