// Update duty of the register banks in the workload: the locked testbench runs inside this
// probe, which only watches the design through hierarchical names.
module duty_probe;

  lamoille_bc_tb tb ();

  // partition, channel 0
  bank_duty #(1280, 20, "u_channel0.u_histogram.bin_total") d_bin_total (tb.dut.u_channel0.clk_core, tb.dut.u_channel0.u_histogram.bin_total);
  bank_duty #(1280, 20, "u_channel0.u_histogram.bank") d_bank (tb.dut.u_channel0.clk_core, tb.dut.u_channel0.u_histogram.bank);
  bank_duty #(256, 1, "u_channel0.u_delay_line.history_valid") d_history_valid (tb.dut.u_channel0.clk_core, tb.dut.u_channel0.u_delay_line.history_valid);
  bank_duty #(256, 1, "u_channel0.u_delay_line.history_user") d_history_user (tb.dut.u_channel0.clk_core, tb.dut.u_channel0.u_delay_line.history_user);
  bank_duty #(64, 64, "u_channel0.u_delay_line.read_data") d_read_data (tb.dut.u_channel0.clk_core, tb.dut.u_channel0.u_delay_line.read_data);
  bank_duty #(64, 64, "u_channel0.u_delay_line.bypass_copy") d_bypass_copy (tb.dut.u_channel0.clk_core, tb.dut.u_channel0.u_delay_line.bypass_copy);
  bank_duty #(64, 64, "u_channel0.u_funnel.previous_word") d_previous_word (tb.dut.u_channel0.clk_core, tb.dut.u_channel0.u_funnel.previous_word);
  bank_duty #(128, 128, "u_channel0.soft_tdata") d_soft (tb.dut.u_channel0.clk_core, tb.dut.u_channel0.soft_tdata);
  bank_duty #(40, 40, "u_channel0.u_correlator.total") d_total (tb.dut.u_channel0.clk_core, tb.dut.u_channel0.u_correlator.total);
  bank_duty #(40, 40, "u_channel0.u_correlator.difference") d_difference (tb.dut.u_channel0.clk_core, tb.dut.u_channel0.u_correlator.difference);
  bank_duty #(32, 32, "u_channel0.u_correlator.result_data") d_result (tb.dut.u_channel0.clk_core, tb.dut.u_channel0.u_correlator.result_data);
  bank_duty #(16, 16, "u_channel0.u_correlator.channel_bin") d_channel_bin (tb.dut.u_channel0.clk_core, tb.dut.u_channel0.u_correlator.channel_bin);

  // top
  bank_duty #(512, 128, "u_combiner.input_data") d_input_data (tb.dut.u_combiner.clk_core, tb.dut.u_combiner.input_data);
  bank_duty #(160, 160, "u_combiner.out_tdata") d_out_tdata (tb.dut.u_combiner.clk_core, tb.dut.u_combiner.out_tdata);
  bank_duty #(128, 128, "u_combiner.reference_word") d_reference (tb.dut.u_combiner.clk_core, tb.dut.u_combiner.reference_word);
  bank_duty #(1408, 22, "u_template.bin_count") d_bin_count (tb.dut.u_template.clk_core, tb.dut.u_template.bin_count);
  bank_duty #(368, 23, "u_template.difference") d_template_difference (tb.dut.u_template.clk_core, tb.dut.u_template.difference);
  bank_duty #(352, 22, "u_template.converted") d_converted (tb.dut.u_template.clk_core, tb.dut.u_template.converted);
  bank_duty #(224, 14, "u_template.lane") d_lane (tb.dut.u_template.clk_core, tb.dut.u_template.lane);
  bank_duty #(176, 11, "u_template.level_one") d_level_one (tb.dut.u_template.clk_core, tb.dut.u_template.level_one);
  bank_duty #(1024, 16, "u_template.bank") d_template_bank (tb.dut.u_template.clk_core, tb.dut.u_template.bank);
  bank_duty #(250, 250, "u_status.held_status") d_held_status (tb.dut.u_status.clk_core, tb.dut.u_status.held_status);
  bank_duty #(128, 32, "u_tracker.status_peaks") d_peaks (tb.dut.u_tracker.clk_core, tb.dut.u_tracker.status_peaks);
  bank_duty #(96, 24, "u_tracker.integrator") d_integrator (tb.dut.u_tracker.clk_core, tb.dut.u_tracker.integrator);
  bank_duty #(96, 24, "u_tracker.operand") d_operand (tb.dut.u_tracker.clk_core, tb.dut.u_tracker.operand);
  bank_duty #(68, 17, "u_tracker.error_sample") d_error (tb.dut.u_tracker.clk_core, tb.dut.u_tracker.error_sample);
  bank_duty #(48, 12, "u_tracker.offset_integer") d_offset (tb.dut.u_tracker.clk_core, tb.dut.u_tracker.offset_integer);

endmodule
