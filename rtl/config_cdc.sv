// Settings and commands from aclk to clk_core by a toggle handshake.
// The aclk side sends a held copy of every setting and offset whenever a register was written, and again once both
// sides are out of reset. Commands travel as toggle bits in the same bundle, flipped at most once a send, so clk_core
// acts on each once. The first bundle after a clk_core side reset loads every offset.
module config_cdc
  import lamoille_pkg::*;
(
  input  logic                     aclk,
  input  logic                     aclk_reset_n,
  output logic                     core_active,
  input  logic [SETTINGS_BITS-1:0] settings_aclk,
  input  logic [4*OFFSET_BITS-1:0] offsets_aclk,
  input  logic                     settings_write,
  input  logic                     acquire_write,
  input  logic                     clear_write,
  input  logic [3:0]               offset_write,

  input  logic                     clk_core,
  input  logic                     core_reset_n,
  input  logic                     control_reset_n,
  input  logic                     scan_en,
  output logic [SETTINGS_BITS-1:0] settings_core,
  output logic [4*OFFSET_BITS-1:0] offsets_core,
  output logic                     acquire,
  output logic                     clear,
  output logic [3:0]               offset_load
);

  // register file reset values in settings order
  localparam logic [SETTINGS_BITS-1:0] SETTINGS_RESET = {1'b0, 2'd0, 4'd12, 4'd8, 32'h1010_1010, 5'd0, 4'd0,
                                                         4'd0, 4'd0, 4'd0, 3'd0};

  logic pending;
  logic acquire_pending;
  logic clear_pending;
  logic [3:0] load_pending;
  logic request;
  logic acknowledge_in_aclk;
  logic send;
  logic [SETTINGS_BITS-1:0] held_settings;
  logic [4*OFFSET_BITS-1:0] held_offsets;
  logic [5:0] held_toggles;

  logic request_in_core;
  logic acknowledge;
  logic capture;
  logic loaded;
  logic [5:0] seen_toggles;
  logic [5:0] new_toggles;
  logic capture_clock;
  logic core_ready;

  // aclk side
  synchronizer u_ready_sync (
    .clk  (aclk),
    .rst_n(aclk_reset_n),
    .d    (core_ready),
    .q    (core_active)
  );

  synchronizer u_acknowledge_sync (
    .clk  (aclk),
    .rst_n(aclk_reset_n),
    .d    (acknowledge),
    .q    (acknowledge_in_aclk)
  );

  assign send = pending && core_active && request == acknowledge_in_aclk;

  // While clk_core is in reset the bundle is kept pending, so it is resent once both sides are out of reset.
  always_ff @(posedge aclk or negedge aclk_reset_n) begin
    if (!aclk_reset_n) begin
      pending <= 1'b1;
      acquire_pending <= 1'b0;
      clear_pending <= 1'b0;
      load_pending <= '0;
      request <= 1'b0;
      held_toggles <= '0;
    end else begin
      pending <= (pending && !send) || settings_write || !core_active;
      acquire_pending <= (acquire_pending && !send) || acquire_write;
      clear_pending <= (clear_pending && !send) || clear_write;
      load_pending <= (load_pending & {4{!send}}) | offset_write;
      if (send) begin
        request <= !request;
        held_toggles <= held_toggles ^ {acquire_pending, clear_pending, load_pending};
      end
    end
  end

  always_ff @(posedge aclk) begin
    if (send) begin
      held_settings <= settings_aclk;
      held_offsets <= offsets_aclk;
    end
  end

  // clk_core side
  synchronizer u_request_sync (
    .clk  (clk_core),
    .rst_n(control_reset_n),
    .d    (request),
    .q    (request_in_core)
  );

  assign capture = request_in_core != acknowledge;
  assign new_toggles = held_toggles ^ seen_toggles;

  always_ff @(posedge clk_core or negedge control_reset_n) begin
    if (!control_reset_n) begin
      core_ready <= 1'b0;
      acknowledge <= 1'b0;
      loaded <= 1'b0;
      seen_toggles <= '0;
      acquire <= 1'b0;
      clear <= 1'b0;
      offset_load <= '0;
    end else begin
      core_ready <= 1'b1;
      acknowledge <= request_in_core;
      acquire <= capture && new_toggles[5];
      clear <= capture && new_toggles[4];
      offset_load <= {4{capture}} & (new_toggles[3:0] | {4{!loaded}});
      if (capture) begin
        loaded <= 1'b1;
        seen_toggles <= held_toggles;
      end
    end
  end

  // The settings keep their values through an aresetn alone, until the resent bundle arrives.
  clock_gate u_capture_gate (
    .clk        (clk_core),
    .enable     (capture),
    .test_enable(scan_en),
    .gated_clk  (capture_clock)
  );

  always_ff @(posedge capture_clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      settings_core <= SETTINGS_RESET;
    end else begin
      settings_core <= held_settings;
    end
  end

  always_ff @(posedge capture_clock) begin
    offsets_core <= held_offsets;
  end

endmodule
