// Fold phase, integrations, coarse search and the fine tracking loop.
// The fold phase is counted for the word four cycles ahead of the output register and restarts from the reference
// aperture's symbol marker five cycles ahead of it, so that the word that carries out_tuser has phase 0 and every
// channel and the template fold on one phase. An acquisition restarts the
// integration, runs the coarse passes on the next copied one and moves each channel by its peak lag. While tracking, a
// fine pass follows every copied integration and each channel's discriminator less the reference's drives a PI loop.
module tracker
  import lamoille_pkg::*;
(
  input  logic                           clk_core,
  input  logic                           core_reset_n,
  input  logic                           control_reset_n,

  input  logic [2:0]                     period_code,
  input  logic [3:0]                     fold_length,
  input  logic [3:0]                     kp_shift,
  input  logic [3:0]                     ki_shift,
  input  logic [1:0]                     reference,
  input  logic                           track_enable,

  input  logic                           acquire,
  input  logic                           clear,
  input  logic [3:0]                     offset_load,
  input  logic [4*OFFSET_BITS-1:0]       offsets_written,

  input  logic                           marker,
  output logic [7:0]                     fold_phase,
  output logic                           fold_end,
  output logic                           fold_copy,
  output logic [7:0]                     reference_phase,
  output logic                           reference_end,
  output logic                           reference_copy,
  output logic [7:0]                     combined_phase,
  output logic                           combined_end,
  output logic                           combined_copy,
  output logic                           template_source_combined,

  output logic                           template_valid,
  output logic                           template_first,
  output logic                           template_last,
  output logic [5:0]                     search_base,
  output logic                           search_fine,

  input  logic [127:0]                   result_data,
  input  logic [23:0]                    result_lag,
  input  logic [3:0]                     result_valid,
  input  logic [63:0]                    result_disc,
  input  logic [3:0]                     result_disc_valid,

  output logic [47:0]                    offset_integer,
  output logic [11:0]                    offset_fraction,

  output logic                           status_busy,
  output logic                           status_tracking,
  output logic [3:0]                     status_sticky,
  output logic [15:0]                    status_updates,
  output logic [23:0]                    status_lags,
  output logic [127:0]                   status_peaks,
  output logic [15:0]                    status_search
);

  localparam int PASSES = BINS / CORRELATOR_LANES;
  localparam int PASS_BITS = $clog2(PASSES);
  localparam logic [5:0] FINE_BASE = 6'(BINS - CORRELATOR_LANES / 2);
  localparam logic [6:0] SEARCH_RESULTS = 7'(BINS);

  // offset accumulator in 2^-11 slot, kept 128 above A so that the offset is its upper 15 bits
  localparam int ACCUMULATOR_BITS = 23;
  localparam logic [ACCUMULATOR_BITS-1:0] ACCUMULATOR_LOW = 23'h00_0080;
  localparam logic [ACCUMULATOR_BITS-1:0] ACCUMULATOR_HIGH = 23'h7F_FF80;
  localparam logic signed [25:0] SUM_LOW = 26'sh00_0080;
  localparam logic signed [25:0] SUM_HIGH = 26'sh7F_FF80;

  typedef enum logic [3:0] {
    IDLE,
    ACQUIRE_RESTART,
    ACQUIRE_COPY,
    COARSE_WAIT,
    COARSE_RUN,
    COARSE_RESULTS,
    COARSE_APPLY,
    TRACK_RESTART,
    TRACK_COPY,
    FINE_WAIT,
    FINE_RUN,
    FINE_RESULT
  } state_t;

  state_t state;
  state_t state_next;

  logic [7:0] phase_mask;
  logic [7:0] phase_next;
  logic [7:0] start_phase;
  logic symbol_last;
  logic [11:0] symbols;
  logic [11:0] integration_limit;
  logic end_next;
  logic copy_next;
  logic restart_pending;
  logic restart_request;
  logic copy_allowed;
  logic [3:1][7:0] stage_phase;
  logic [3:1] stage_end;
  logic [3:1] stage_copy;

  logic acquire_start;
  logic acquire_waiting;
  logic [3:0] wait_count;
  logic wait_done;
  logic launch;
  logic [5:0] launch_base;
  logic launch_fine;
  logic [5:0] pass_cycle;
  logic [PASS_BITS-1:0] pass_index;
  logic pass_end;
  logic collecting;
  logic [6:0] result_count;
  logic [3:0] peak_seen;
  logic [3:0] peak_take;
  logic [3:0][31:0] peak_value;
  logic [3:0][5:0] peak_lag;
  logic [15:0] search_count;
  logic disc_arrived;

  logic [3:0] update_mask;
  logic stage3_valid;
  logic stage3_fine;
  logic stage4_valid;
  logic stage4_fine;
  logic [3:0][16:0] error_sample;
  logic [3:0] sample_kp_shift;
  logic [3:0] sample_ki_shift;
  logic [3:0][23:0] operand;
  logic [3:0] operand_round;
  logic [3:0][23:0] integrator;
  logic [3:0][ACCUMULATOR_BITS-1:0] accumulator;
  logic signed [25:0] accumulator_sum [4];
  logic [3:0] below;
  logic [3:0] above;
  logic [3:0] apply;
  logic signed [16:0] error_value [4];
  logic [3:0][16:0] proportional;
  logic [3:0] proportional_round;
  logic [3:0][16:0] integral_step;
  logic [3:0] integral_round;
  logic [3:0] sticky;
  logic [15:0] updates;

  // fold phase and integrations
  assign phase_mask = 8'((32'd4 << period_code) - 32'd1);
  assign phase_next = marker ? 8'd0 : ((fold_phase + 8'd1) & phase_mask);
  assign symbol_last = phase_next == phase_mask;
  assign integration_limit = 12'((32'd1 << fold_length) - 32'd1);
  assign end_next = symbol_last && (symbols == integration_limit || restart_pending);
  assign copy_next = end_next && !restart_pending && copy_allowed;

  always_ff @(posedge clk_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      fold_phase <= '0;
      fold_end <= 1'b0;
      fold_copy <= 1'b0;
      symbols <= '0;
      restart_pending <= 1'b0;
      stage_phase <= '0;
      stage_end <= '0;
      stage_copy <= '0;
      combined_phase <= '0;
      combined_end <= 1'b0;
      combined_copy <= 1'b0;
    end else begin
      fold_phase <= phase_next;
      fold_end <= end_next;
      fold_copy <= copy_next;
      if (end_next) begin
        symbols <= '0;
      end else if (symbol_last) begin
        symbols <= symbols + 12'd1;
      end
      restart_pending <= (restart_pending && !end_next) || restart_request;

      stage_phase <= {stage_phase[2:1], fold_phase};
      stage_end <= {stage_end[2:1], fold_end};
      stage_copy <= {stage_copy[2:1], fold_copy};
      combined_phase <= stage_phase[3];
      combined_end <= stage_end[3];
      combined_copy <= stage_copy[3];
    end
  end

  assign reference_phase = stage_phase[2];
  assign reference_end = stage_end[2];
  assign reference_copy = stage_copy[2];

  // The pass is launched one cycle early, so stage 3 holds the phase that the output register will show.
  assign start_phase = 8'd174 & phase_mask;

  // sequencer
  assign copy_allowed = state inside {IDLE, ACQUIRE_RESTART, ACQUIRE_COPY, TRACK_RESTART, TRACK_COPY};
  // The template's source select drives a 160-bit mux, so it comes from a register of its own. The register loads
  // the decode of state_next when state loads state_next and resets with it to the decode of IDLE, so it equals the
  // decode of state in every cycle and no cycle of the template changes.
  always_ff @(posedge clk_core or negedge control_reset_n) begin
    if (!control_reset_n) begin
      template_source_combined <= 1'b0;
    end else begin
      template_source_combined <= state_next inside {TRACK_RESTART, TRACK_COPY, FINE_WAIT, FINE_RUN, FINE_RESULT};
    end
  end
  assign acquire_start = (acquire || acquire_waiting) && state inside {IDLE, TRACK_RESTART, TRACK_COPY, FINE_WAIT};
  assign wait_done = &wait_count;
  assign pass_end = template_valid && pass_cycle == 6'd63;
  assign collecting = state inside {COARSE_RUN, COARSE_RESULTS};
  assign disc_arrived = state == FINE_RESULT && (&result_disc_valid);

  always_comb begin
    state_next = state;
    restart_request = 1'b0;
    launch = 1'b0;
    launch_base = '0;
    launch_fine = 1'b0;

    unique case (state)
      IDLE: begin
      end
      ACQUIRE_RESTART: begin
        if (fold_end && !fold_copy) begin
          state_next = ACQUIRE_COPY;
        end
      end
      ACQUIRE_COPY: begin
        if (fold_end && fold_copy) begin
          state_next = COARSE_WAIT;
        end
      end
      COARSE_WAIT: begin
        if (wait_done) begin
          launch = 1'b1;
          state_next = COARSE_RUN;
        end
      end
      COARSE_RUN: begin
        if (pass_end) begin
          if (pass_index == PASS_BITS'(PASSES - 1)) begin
            state_next = COARSE_RESULTS;
          end else begin
            launch = 1'b1;
            launch_base = 6'((32'(pass_index) + 32'd1) * CORRELATOR_LANES);
          end
        end
      end
      COARSE_RESULTS: begin
        if (result_count == SEARCH_RESULTS) begin
          state_next = COARSE_APPLY;
        end
      end
      COARSE_APPLY: begin
        restart_request = 1'b1;
        state_next = track_enable ? TRACK_RESTART : IDLE;
      end
      TRACK_RESTART: begin
        if (!track_enable) begin
          state_next = IDLE;
        end else if (fold_end && !fold_copy) begin
          state_next = TRACK_COPY;
        end
      end
      TRACK_COPY: begin
        if (!track_enable) begin
          state_next = IDLE;
        end else if (fold_end && fold_copy) begin
          state_next = FINE_WAIT;
        end
      end
      FINE_WAIT: begin
        if (!track_enable) begin
          state_next = IDLE;
        end else if (wait_done && stage_phase[3] == start_phase) begin
          launch = 1'b1;
          launch_base = FINE_BASE;
          launch_fine = 1'b1;
          state_next = FINE_RUN;
        end
      end
      FINE_RUN: begin
        if (pass_end) begin
          state_next = FINE_RESULT;
        end
      end
      FINE_RESULT: begin
        if (disc_arrived) begin
          state_next = track_enable ? TRACK_COPY : IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase

    if (acquire_start) begin
      restart_request = 1'b1;
      launch = 1'b0;
      state_next = ACQUIRE_RESTART;
    end
  end

  always_ff @(posedge clk_core or negedge control_reset_n) begin
    if (!control_reset_n) begin
      state <= IDLE;
      acquire_waiting <= 1'b0;
      wait_count <= '0;
      template_valid <= 1'b0;
      template_first <= 1'b0;
      template_last <= 1'b0;
      search_base <= '0;
      search_fine <= 1'b0;
      pass_cycle <= '0;
      pass_index <= '0;
      search_count <= '0;
    end else begin
      state <= state_next;

      // An ACQUIRE during a fine pass waits for the pass and its update.
      if (acquire_start) begin
        acquire_waiting <= 1'b0;
      end else if (acquire && state inside {FINE_RUN, FINE_RESULT}) begin
        acquire_waiting <= 1'b1;
      end

      if (state_next != state) begin
        wait_count <= '0;
      end else if (!wait_done) begin
        wait_count <= wait_count + 4'd1;
      end

      if (launch) begin
        template_valid <= 1'b1;
        template_first <= 1'b1;
        template_last <= 1'b0;
        search_base <= launch_base;
        search_fine <= launch_fine;
        pass_cycle <= '0;
      end else if (template_valid) begin
        template_first <= 1'b0;
        template_last <= pass_cycle == 6'd62;
        pass_cycle <= pass_cycle + 6'd1;
        if (pass_end) begin
          template_valid <= 1'b0;
        end
      end

      if (state == COARSE_WAIT) begin
        pass_index <= '0;
      end else if (launch) begin
        pass_index <= pass_index + 1'b1;
      end

      if (state == COARSE_WAIT) begin
        search_count <= '0;
      end else if (state == COARSE_RUN) begin
        search_count <= search_count + 16'd1;
      end
    end
  end

  // coarse peaks, a tie keeping the lag reported first
  always_comb begin
    for (int n = 0; n < 4; n++) begin
      peak_take[n] = collecting && result_valid[n]
                     && (!peak_seen[n] || signed'(result_data[32*n +: 32]) > signed'(peak_value[n]));
    end
  end

  always_ff @(posedge clk_core or negedge control_reset_n) begin
    if (!control_reset_n) begin
      result_count <= '0;
      peak_seen <= '0;
      peak_lag <= '0;
    end else begin
      if (state == COARSE_WAIT) begin
        result_count <= '0;
      end else if (collecting && result_valid[0]) begin
        result_count <= result_count + 7'd1;
      end

      if (state == COARSE_WAIT) begin
        peak_seen <= '0;
      end else begin
        peak_seen <= peak_seen | peak_take;
      end

      for (int n = 0; n < 4; n++) begin
        if (peak_take[n]) begin
          peak_lag[n] <= result_lag[6*n +: 6];
        end
      end
    end
  end

  // The peaks are read back with the lags, so both clear on the same reset.
  always_ff @(posedge clk_core or negedge control_reset_n) begin
    if (!control_reset_n) begin
      peak_value <= '0;
    end else begin
      for (int n = 0; n < 4; n++) begin
        if (peak_take[n]) begin
          peak_value[n] <= result_data[32*n +: 32];
        end
      end
    end
  end

  // loop cycle 3: error against the reference, or the coarse correction
  always_ff @(posedge clk_core or negedge control_reset_n) begin
    if (!control_reset_n) begin
      stage3_valid <= 1'b0;
      stage3_fine <= 1'b0;
      stage4_valid <= 1'b0;
      stage4_fine <= 1'b0;
      update_mask <= '0;
    end else begin
      stage3_valid <= disc_arrived || state == COARSE_APPLY;
      stage3_fine <= disc_arrived;
      stage4_valid <= stage3_valid;
      stage4_fine <= stage3_fine;
      if (disc_arrived || state == COARSE_APPLY) begin
        update_mask <= ~(4'd1 << reference);
      end
    end
  end

  // The discriminators arrive from partitions up to 2 mm away, so cycle 3 only forms and samples the error, with the
  // gain shifts of the same cycle. Cycle 4 scales it into the operand and the integrator. The operand is first read in
  // cycle 5, so the loop count is unchanged.
  always_comb begin
    for (int n = 0; n < 4; n++) begin
      error_value[n] = 17'(signed'(result_disc[16*n +: 16])) - 17'(signed'(result_disc[16*reference +: 16]));
    end
  end

  always_ff @(posedge clk_core) begin
    for (int n = 0; n < 4; n++) begin
      error_sample[n] <= error_value[n];
    end
    sample_kp_shift <= kp_shift;
    sample_ki_shift <= ki_shift;
  end

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      {proportional[n], proportional_round[n]} = scale(error_sample[n], sample_kp_shift);
      {integral_step[n], integral_round[n]} = scale(error_sample[n], sample_ki_shift);
    end
  end

  // A fine operand loads in cycle 4 and a coarse one in cycle 3. A coarse apply never follows an arrived
  // discriminator in the next cycle, so the two loads never meet.
  always_ff @(posedge clk_core) begin
    for (int n = 0; n < 4; n++) begin
      if (stage3_fine) begin
        operand[n] <= 24'(signed'(proportional[n]));
        operand_round[n] <= proportional_round[n];
      end else if (state == COARSE_APPLY) begin
        operand[n] <= 24'(signed'(peak_lag[n])) << (32'(period_code) + 32'd11);
        operand_round[n] <= 1'b0;
      end
    end
  end

  // loop cycle 4: integrator
  always_ff @(posedge clk_core or negedge control_reset_n) begin
    if (!control_reset_n) begin
      integrator <= '0;
    end else begin
      for (int n = 0; n < 4; n++) begin
        if (acquire_start) begin
          integrator[n] <= '0;
        end else if (stage3_valid && stage3_fine && update_mask[n]) begin
          integrator[n] <= saturate24(integrator[n], integral_step[n], integral_round[n]);
        end
      end
    end
  end

  // loop cycle 5: offset accumulator, which is also the offset register
  always_comb begin
    for (int n = 0; n < 4; n++) begin
      accumulator_sum[n] = 26'(accumulator[n]) + 26'(signed'(operand[n])) + 26'(signed'(integrator[n]))
                         + 26'(operand_round[n]);
      below[n] = accumulator_sum[n] < SUM_LOW;
      above[n] = accumulator_sum[n] > SUM_HIGH;
      apply[n] = stage4_valid && update_mask[n] && !offset_load[n];
    end
  end

  always_ff @(posedge clk_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      accumulator <= {4{ACCUMULATOR_LOW}};
    end else begin
      for (int n = 0; n < 4; n++) begin
        if (offset_load[n]) begin
          accumulator[n] <= {offsets_written[OFFSET_BITS*n +: OFFSET_BITS], 8'h80};
        end else if (apply[n]) begin
          if (below[n]) begin
            accumulator[n] <= ACCUMULATOR_LOW;
          end else if (above[n]) begin
            accumulator[n] <= ACCUMULATOR_HIGH;
          end else begin
            accumulator[n] <= accumulator_sum[n][ACCUMULATOR_BITS-1:0];
          end
        end
      end
    end
  end

  always_ff @(posedge clk_core or negedge control_reset_n) begin
    if (!control_reset_n) begin
      sticky <= '0;
      updates <= '0;
    end else begin
      for (int n = 0; n < 4; n++) begin
        if (apply[n] && (below[n] || above[n])) begin
          sticky[n] <= 1'b1;
        end else if (clear) begin
          sticky[n] <= 1'b0;
        end
      end
      if (stage4_valid && stage4_fine) begin
        updates <= updates + 16'd1;
      end
    end
  end

  for (genvar n = 0; n < 4; n++) begin : gen_offset
    assign offset_integer[12*n +: 12] = accumulator[n][22:11];
    assign offset_fraction[3*n +: 3] = accumulator[n][10:8];
  end

  // status
  // An ACQUIRE that waits for a running fine pass counts as an acquisition already.
  assign status_busy = acquire_waiting || state inside {ACQUIRE_RESTART, ACQUIRE_COPY, COARSE_WAIT, COARSE_RUN,
                                                        COARSE_RESULTS, COARSE_APPLY};
  assign status_tracking = template_source_combined;
  assign status_sticky = sticky;
  assign status_updates = updates;
  assign status_lags = peak_lag;
  assign status_peaks = peak_value;
  assign status_search = search_count;

  // rshift(x, s) is x >>> s plus bit s-1 of x, and that bit is kept apart to ride along as a carry-in
  function automatic logic [17:0] scale(input logic signed [16:0] value, input logic [3:0] shift);
    logic signed [16:0] half;
    half = value >>> (shift - 4'd1);
    if (shift == 4'd0) begin
      return {value, 1'b0};
    end
    return {half >>> 1, half[0]};
  endfunction

  // The sum overflows 24 bits exactly when its two top bits differ, which avoids comparators
  // behind the adder.
  function automatic logic [23:0] saturate24(input logic [23:0] value, input logic [16:0] step, input logic round);
    logic [24:0] sum;
    sum = 25'(signed'(value)) + 25'(signed'(step)) + 25'(round);
    if (sum[24] != sum[23]) begin
      return sum[24] ? 24'h80_0000 : 24'h7F_FFFF;
    end
    return sum[23:0];
  endfunction

endmodule
