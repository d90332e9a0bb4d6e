// Four-aperture PPM beam combiner.
module lamoille_bc
  import lamoille_pkg::*;
(
  input  logic         clk_a,
  input  logic         clk_b,
  input  logic         scan_clk,
  input  logic         rst_n,

  input  logic [63:0]  ap0_tdata,
  input  logic         ap0_tvalid,
  input  logic         ap0_tuser,
  input  logic [63:0]  ap1_tdata,
  input  logic         ap1_tvalid,
  input  logic         ap1_tuser,
  input  logic [63:0]  ap2_tdata,
  input  logic         ap2_tvalid,
  input  logic         ap2_tuser,
  input  logic [63:0]  ap3_tdata,
  input  logic         ap3_tvalid,
  input  logic         ap3_tuser,

  output logic [159:0] out_tdata,
  output logic         out_tvalid,
  output logic         out_tuser,

  input  logic         aclk,
  input  logic         aresetn,
  input  logic [7:0]   s_axil_awaddr,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic [7:0]   s_axil_araddr,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out
);

  localparam int WINDOW_BITS = CORRELATOR_LANES * 16;

  logic aclk_clock;
  logic clk_core;
  logic running_a;
  logic running_b;
  logic mode_select;
  logic core_sync_n;
  logic core_reset_n;
  logic control_reset_n;
  logic rst_aclk_n;
  logic handshake_reset_n;
  logic core_active;

  logic [SETTINGS_BITS-1:0] settings_aclk;
  logic [4*OFFSET_BITS-1:0] offsets_aclk;
  logic settings_write;
  logic acquire_write;
  logic clear_write;
  logic [3:0] offset_write;
  logic [SETTINGS_BITS-1:0] settings;
  logic [4*OFFSET_BITS-1:0] offsets_written;
  logic acquire;
  logic clear;
  logic [3:0] offset_load;

  logic [2:0] period_code;
  logic [3:0] fold_length;
  logic [3:0] hist_shift;
  logic [3:0] template_shift;
  logic [3:0] corr_shift;
  logic [4:0] disc_shift;
  logic [31:0] gain;
  logic [3:0] kp_shift;
  logic [3:0] ki_shift;
  logic [1:0] reference;
  logic track_enable;

  // Release 1.1 carries the four coarse peaks above the status word of release 1.0.
  localparam int STATUS_WIDTH = STATUS_BITS + 128;

  logic [STATUS_WIDTH-1:0] status_core;
  logic [STATUS_WIDTH-1:0] status_aclk;
  logic [1:0] clock_source;
  logic status_busy;
  logic status_tracking;
  logic [3:0] status_sticky;
  logic [15:0] status_updates;
  logic [23:0] status_lags;
  logic [127:0] status_peaks;
  logic [15:0] status_search;

  logic [511:0] soft_tdata;
  logic [3:0] soft_tvalid;
  logic [3:0] soft_tuser;
  logic [3:0] soft_tuser_early;
  logic [127:0] reference_word;
  logic marker;

  logic [7:0] fold_phase;
  logic fold_end;
  logic fold_copy;
  logic [7:0] reference_phase;
  logic reference_end;
  logic reference_copy;
  logic [7:0] combined_phase;
  logic combined_end;
  logic combined_copy;
  logic template_source_combined;
  logic [WINDOW_BITS-1:0] template_window;
  logic template_valid;
  logic template_first;
  logic template_last;
  logic [5:0] search_base;
  logic search_fine;

  logic [127:0] result_data;
  logic [23:0] result_lag;
  logic [3:0] result_valid;
  logic [63:0] result_disc;
  logic [3:0] result_disc_valid;
  logic [47:0] offset_integer;
  logic [11:0] offset_fraction;

  logic unused_scan_in;

  // clocks
  clock_mux u_clock_mux (
    .clk_a    (clk_a),
    .clk_b    (clk_b),
    .scan_clk (scan_clk),
    .rst_n    (rst_n),
    .test_mode(test_mode),
    .select   (mode_select),
    .clk_core (clk_core),
    .running_a(running_a),
    .running_b(running_b)
  );

  clock_select u_aclk_select (
    .clk0   (aclk),
    .clk1   (scan_clk),
    .select (test_mode),
    .clk_out(aclk_clock)
  );

  // resets
  // clk_core does not run until the mux has opened a source, so this release already follows the clock start.
  reset_sync u_reset_core (
    .clk      (clk_core),
    .rst_n    (rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_sync_n)
  );

  // Distribution: the synchronizer drives this stage and the stage inside each partition,
  // so that the top's clk_core flops and the partitions' leave reset on the same edge.
  reset_stage u_reset_core_stage (
    .clk      (clk_core),
    .rst_n    (core_sync_n),
    .test_mode(test_mode),
    .rst_n_out(core_reset_n)
  );

  reset_sync u_reset_control (
    .clk      (clk_core),
    .rst_n    (rst_n && aresetn),
    .test_mode(test_mode),
    .rst_n_out(control_reset_n)
  );

  reset_sync u_reset_aclk (
    .clk      (aclk_clock),
    .rst_n    (rst_n),
    .test_mode(test_mode),
    .rst_n_out(rst_aclk_n)
  );

  // control
  axil_regs u_regs (
    .aclk           (aclk_clock),
    .rst_aclk_n     (rst_aclk_n),
    .aresetn        (aresetn),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .core_active    (core_active),
    .handshake_reset_n(handshake_reset_n),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .mode_select    (mode_select),
    .clock_source   (clock_source),
    .settings       (settings_aclk),
    .offsets        (offsets_aclk),
    .settings_write (settings_write),
    .acquire_write  (acquire_write),
    .clear_write    (clear_write),
    .offset_write   (offset_write),
    .status_busy    (status_busy),
    .status_tracking(status_tracking),
    .status_sticky  (status_sticky),
    .status_updates (status_updates),
    .status_offsets (status_aclk[81:22]),
    .status_lags    (status_lags),
    .status_peaks   (status_peaks),
    .status_search  (status_search)
  );

  config_cdc u_config (
    .aclk           (aclk_clock),
    .aclk_reset_n   (handshake_reset_n),
    .core_active    (core_active),
    .settings_aclk  (settings_aclk),
    .offsets_aclk   (offsets_aclk),
    .settings_write (settings_write),
    .acquire_write  (acquire_write),
    .clear_write    (clear_write),
    .offset_write   (offset_write),
    .clk_core       (clk_core),
    .core_reset_n   (core_reset_n),
    .control_reset_n(control_reset_n),
    .scan_en        (scan_en),
    .settings_core  (settings),
    .offsets_core   (offsets_written),
    .acquire        (acquire),
    .clear          (clear),
    .offset_load    (offset_load)
  );


  assign {track_enable, reference, ki_shift, kp_shift, gain, disc_shift, corr_shift, template_shift, hist_shift,
          fold_length, period_code} = settings;

  status_cdc #(
    .WIDTH(STATUS_WIDTH)
  ) u_status (
    .clk_core       (clk_core),
    .control_reset_n(control_reset_n),
    .status_core    (status_core),
    .aclk           (aclk_clock),
    .aclk_reset_n   (handshake_reset_n),
    .rst_aclk_n     (rst_aclk_n),
    .status_aclk    (status_aclk),
    .running_a      (running_a),
    .running_b      (running_b),
    .clock_source   (clock_source)
  );

  assign status_peaks = status_aclk[STATUS_WIDTH-1:STATUS_BITS];
  assign {status_search, status_lags} = status_aclk[STATUS_BITS-1:82];
  assign {status_updates, status_sticky, status_tracking, status_busy} = status_aclk[21:0];

  // datapath
  combiner u_combiner (
    .clk_core        (clk_core),
    .core_reset_n    (core_reset_n),
    .reference       (reference),
    .soft_tdata      (soft_tdata),
    .soft_tvalid     (soft_tvalid),
    .soft_tuser      (soft_tuser),
    .soft_tuser_early(soft_tuser_early),
    .out_tdata       (out_tdata),
    .out_tvalid      (out_tvalid),
    .out_tuser       (out_tuser),
    .reference_word  (reference_word),
    .reference_marker(marker)
  );

  template_histogram u_template (
    .clk_core       (clk_core),
    .core_reset_n   (core_reset_n),
    .scan_en        (scan_en),
    .period_code    (period_code),
    .template_shift (template_shift),
    .source_combined(template_source_combined),
    .reference_word (reference_word),
    .reference_phase(reference_phase),
    .reference_end  (reference_end),
    .reference_copy (reference_copy),
    .combined_word  (out_tdata),
    .combined_phase (combined_phase),
    .combined_end   (combined_end),
    .combined_copy  (combined_copy),
    .rotate         (template_valid),
    .template_window(template_window)
  );

  tracker u_tracker (
    .clk_core                (clk_core),
    .core_reset_n            (core_reset_n),
    .control_reset_n         (control_reset_n),
    .period_code             (period_code),
    .fold_length             (fold_length),
    .kp_shift                (kp_shift),
    .ki_shift                (ki_shift),
    .reference               (reference),
    .track_enable            (track_enable),
    .acquire                 (acquire),
    .clear                   (clear),
    .offset_load             (offset_load),
    .offsets_written         (offsets_written),
    .marker                  (marker),
    .fold_phase              (fold_phase),
    .fold_end                (fold_end),
    .fold_copy               (fold_copy),
    .reference_phase         (reference_phase),
    .reference_end           (reference_end),
    .reference_copy          (reference_copy),
    .combined_phase          (combined_phase),
    .combined_end            (combined_end),
    .combined_copy           (combined_copy),
    .template_source_combined(template_source_combined),
    .template_valid          (template_valid),
    .template_first          (template_first),
    .template_last           (template_last),
    .search_base             (search_base),
    .search_fine             (search_fine),
    .result_data             (result_data),
    .result_lag              (result_lag),
    .result_valid            (result_valid),
    .result_disc             (result_disc),
    .result_disc_valid       (result_disc_valid),
    .offset_integer          (offset_integer),
    .offset_fraction         (offset_fraction),
    .status_busy             (status_core[0]),
    .status_tracking         (status_core[1]),
    .status_sticky           (status_core[5:2]),
    .status_updates          (status_core[21:6]),
    .status_lags             (status_core[105:82]),
    .status_peaks            (status_core[STATUS_WIDTH-1:STATUS_BITS]),
    .status_search           (status_core[121:106])
  );

  for (genvar n = 0; n < 4; n++) begin : gen_offset_status
    assign status_core[22 + OFFSET_BITS*n +: OFFSET_BITS] = {offset_integer[12*n +: 12], offset_fraction[3*n +: 3]};
  end

  // apertures
  aperture_channel u_channel0 (
    .clk_core         (clk_core),
    .rst_n            (core_sync_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[3:0]),
    .scan_out         (scan_out[3:0]),
    .ap_tdata         (ap0_tdata),
    .ap_tvalid        (ap0_tvalid),
    .ap_tuser         (ap0_tuser),
    .soft_tdata       (soft_tdata[127:0]),
    .soft_tvalid      (soft_tvalid[0]),
    .soft_tuser       (soft_tuser[0]),
    .soft_tuser_early (soft_tuser_early[0]),
    .fold_phase       (fold_phase),
    .fold_end         (fold_end),
    .fold_copy        (fold_copy),
    .template_window  (template_window),
    .template_valid   (template_valid),
    .template_first   (template_first),
    .template_last    (template_last),
    .search_base      (search_base),
    .search_fine      (search_fine),
    .result_data      (result_data[31:0]),
    .result_lag       (result_lag[5:0]),
    .result_valid     (result_valid[0]),
    .result_disc      (result_disc[15:0]),
    .result_disc_valid(result_disc_valid[0]),
    .offset_integer   (offset_integer[11:0]),
    .offset_fraction  (offset_fraction[2:0]),
    .cfg_period_code  (period_code),
    .cfg_gain         (gain[7:0]),
    .cfg_hist_shift   (hist_shift),
    .cfg_corr_shift   (corr_shift),
    .cfg_disc_shift   (disc_shift)
  );

  aperture_channel u_channel1 (
    .clk_core         (clk_core),
    .rst_n            (core_sync_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[7:4]),
    .scan_out         (scan_out[7:4]),
    .ap_tdata         (ap1_tdata),
    .ap_tvalid        (ap1_tvalid),
    .ap_tuser         (ap1_tuser),
    .soft_tdata       (soft_tdata[255:128]),
    .soft_tvalid      (soft_tvalid[1]),
    .soft_tuser       (soft_tuser[1]),
    .soft_tuser_early (soft_tuser_early[1]),
    .fold_phase       (fold_phase),
    .fold_end         (fold_end),
    .fold_copy        (fold_copy),
    .template_window  (template_window),
    .template_valid   (template_valid),
    .template_first   (template_first),
    .template_last    (template_last),
    .search_base      (search_base),
    .search_fine      (search_fine),
    .result_data      (result_data[63:32]),
    .result_lag       (result_lag[11:6]),
    .result_valid     (result_valid[1]),
    .result_disc      (result_disc[31:16]),
    .result_disc_valid(result_disc_valid[1]),
    .offset_integer   (offset_integer[23:12]),
    .offset_fraction  (offset_fraction[5:3]),
    .cfg_period_code  (period_code),
    .cfg_gain         (gain[15:8]),
    .cfg_hist_shift   (hist_shift),
    .cfg_corr_shift   (corr_shift),
    .cfg_disc_shift   (disc_shift)
  );

  aperture_channel u_channel2 (
    .clk_core         (clk_core),
    .rst_n            (core_sync_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[11:8]),
    .scan_out         (scan_out[11:8]),
    .ap_tdata         (ap2_tdata),
    .ap_tvalid        (ap2_tvalid),
    .ap_tuser         (ap2_tuser),
    .soft_tdata       (soft_tdata[383:256]),
    .soft_tvalid      (soft_tvalid[2]),
    .soft_tuser       (soft_tuser[2]),
    .soft_tuser_early (soft_tuser_early[2]),
    .fold_phase       (fold_phase),
    .fold_end         (fold_end),
    .fold_copy        (fold_copy),
    .template_window  (template_window),
    .template_valid   (template_valid),
    .template_first   (template_first),
    .template_last    (template_last),
    .search_base      (search_base),
    .search_fine      (search_fine),
    .result_data      (result_data[95:64]),
    .result_lag       (result_lag[17:12]),
    .result_valid     (result_valid[2]),
    .result_disc      (result_disc[47:32]),
    .result_disc_valid(result_disc_valid[2]),
    .offset_integer   (offset_integer[35:24]),
    .offset_fraction  (offset_fraction[8:6]),
    .cfg_period_code  (period_code),
    .cfg_gain         (gain[23:16]),
    .cfg_hist_shift   (hist_shift),
    .cfg_corr_shift   (corr_shift),
    .cfg_disc_shift   (disc_shift)
  );

  aperture_channel u_channel3 (
    .clk_core         (clk_core),
    .rst_n            (core_sync_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[15:12]),
    .scan_out         (scan_out[15:12]),
    .ap_tdata         (ap3_tdata),
    .ap_tvalid        (ap3_tvalid),
    .ap_tuser         (ap3_tuser),
    .soft_tdata       (soft_tdata[511:384]),
    .soft_tvalid      (soft_tvalid[3]),
    .soft_tuser       (soft_tuser[3]),
    .soft_tuser_early (soft_tuser_early[3]),
    .fold_phase       (fold_phase),
    .fold_end         (fold_end),
    .fold_copy        (fold_copy),
    .template_window  (template_window),
    .template_valid   (template_valid),
    .template_first   (template_first),
    .template_last    (template_last),
    .search_base      (search_base),
    .search_fine      (search_fine),
    .result_data      (result_data[127:96]),
    .result_lag       (result_lag[23:18]),
    .result_valid     (result_valid[3]),
    .result_disc      (result_disc[63:48]),
    .result_disc_valid(result_disc_valid[3]),
    .offset_integer   (offset_integer[47:36]),
    .offset_fraction  (offset_fraction[11:9]),
    .cfg_period_code  (period_code),
    .cfg_gain         (gain[31:24]),
    .cfg_hist_shift   (hist_shift),
    .cfg_corr_shift   (corr_shift),
    .cfg_disc_shift   (disc_shift)
  );

  // The top's own chains are stitched by the flow, so their pins stay open here.
  assign scan_out[19:16] = '0;
  assign unused_scan_in = ^scan_in[19:16];

endmodule
