// One aperture: delay line, interpolator, histogram and correlator.
module aperture_channel
  import lamoille_pkg::*;
(
  input  logic                           clk_core,
  input  logic                           rst_n,
  input  logic                           test_mode,
  input  logic                           scan_en,
  input  logic [3:0]                     scan_in,
  output logic [3:0]                     scan_out,

  input  logic [63:0]                    ap_tdata,
  input  logic                           ap_tvalid,
  input  logic                           ap_tuser,

  output logic [127:0]                   soft_tdata,
  output logic                           soft_tvalid,
  output logic                           soft_tuser,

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

endmodule
