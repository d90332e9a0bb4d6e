// Glitch-free selection of clk_a or clk_b for clk_core, then scan_clk under test_mode.
// Each source has a select synchronizer, an enable flop and an integrated clock gate in its own domain. A source
// opens only after the other source's busy flag, synchronized back, has dropped, and busy stays up for three cycles
// after the enable falls, so clk_core rests low for more than two cycles of each source in a switch.
// select must not change again until the new source runs, which the mode register logic in aclk ensures.
module clock_mux (
  input  logic clk_a,
  input  logic clk_b,
  input  logic scan_clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic select,
  output logic clk_core,
  output logic running_a,
  output logic running_b
);

  logic reset_a_n;
  logic reset_b_n;
  logic select_in_a;
  logic select_in_b;
  logic busy_a;
  logic busy_b;
  logic busy_b_in_a;
  logic busy_a_in_b;
  logic enable_a;
  logic enable_b;
  logic enable_a_next;
  logic enable_b_next;
  logic [1:0] closing_a;
  logic [1:0] closing_b;
  logic gated_a;
  logic gated_b;
  logic joined;

  // clk_a side
  reset_sync u_reset_a (
    .clk      (clk_a),
    .rst_n    (rst_n),
    .test_mode(test_mode),
    .rst_n_out(reset_a_n)
  );

  synchronizer u_select_sync_a (
    .clk  (clk_a),
    .rst_n(reset_a_n),
    .d    (select),
    .q    (select_in_a)
  );

  synchronizer u_busy_sync_a (
    .clk  (clk_a),
    .rst_n(reset_a_n),
    .d    (busy_b),
    .q    (busy_b_in_a)
  );

  assign enable_a_next = !select_in_a && !busy_b_in_a;

  always_ff @(posedge clk_a or negedge reset_a_n) begin
    if (!reset_a_n) begin
      enable_a <= 1'b0;
      closing_a <= '0;
      busy_a <= 1'b0;
    end else begin
      enable_a <= enable_a_next;
      closing_a <= {closing_a[0], enable_a};
      busy_a <= enable_a_next || enable_a || (|closing_a);
    end
  end

  clock_gate u_gate_a (
    .clk        (clk_a),
    .enable     (enable_a),
    .test_enable(1'b0),
    .gated_clk  (gated_a)
  );

  // clk_b side
  reset_sync u_reset_b (
    .clk      (clk_b),
    .rst_n    (rst_n),
    .test_mode(test_mode),
    .rst_n_out(reset_b_n)
  );

  synchronizer u_select_sync_b (
    .clk  (clk_b),
    .rst_n(reset_b_n),
    .d    (select),
    .q    (select_in_b)
  );

  synchronizer u_busy_sync_b (
    .clk  (clk_b),
    .rst_n(reset_b_n),
    .d    (busy_a),
    .q    (busy_a_in_b)
  );

  assign enable_b_next = select_in_b && !busy_a_in_b;

  always_ff @(posedge clk_b or negedge reset_b_n) begin
    if (!reset_b_n) begin
      enable_b <= 1'b0;
      closing_b <= '0;
      busy_b <= 1'b0;
    end else begin
      enable_b <= enable_b_next;
      closing_b <= {closing_b[0], enable_b};
      busy_b <= enable_b_next || enable_b || (|closing_b);
    end
  end

  clock_gate u_gate_b (
    .clk        (clk_b),
    .enable     (enable_b),
    .test_enable(1'b0),
    .gated_clk  (gated_b)
  );

  // join and test mux
  sg13g2_or2_2 u_join (
    .A(gated_a),
    .B(gated_b),
    .X(joined)
  );

  clock_select u_core_select (
    .clk0   (joined),
    .clk1   (scan_clk),
    .select (test_mode),
    .clk_out(clk_core)
  );

  assign running_a = enable_a;
  assign running_b = enable_b;

endmodule
