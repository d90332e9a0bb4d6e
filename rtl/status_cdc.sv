// Tracker status from clk_core to aclk by a free-running toggle handshake, and the clk_core source state into aclk.
module status_cdc
  import lamoille_pkg::*;
#(
  parameter int WIDTH = STATUS_BITS
) (
  input  logic                   clk_core,
  input  logic                   control_reset_n,
  input  logic [WIDTH-1:0]       status_core,

  input  logic                   aclk,
  input  logic                   aclk_reset_n,
  input  logic                   rst_aclk_n,
  output logic [WIDTH-1:0]       status_aclk,

  input  logic                   running_a,
  input  logic                   running_b,
  output logic [1:0]             clock_source
);

  logic request;
  logic acknowledge_in_core;
  logic send;
  logic [WIDTH-1:0] held_status;
  logic request_in_aclk;
  logic acknowledge;
  logic capture;

  // clk_core side
  synchronizer u_acknowledge_sync (
    .clk  (clk_core),
    .rst_n(control_reset_n),
    .d    (acknowledge),
    .q    (acknowledge_in_core)
  );

  assign send = request == acknowledge_in_core;

  always_ff @(posedge clk_core or negedge control_reset_n) begin
    if (!control_reset_n) begin
      request <= 1'b0;
    end else if (send) begin
      request <= !request;
    end
  end

  always_ff @(posedge clk_core) begin
    if (send) begin
      held_status <= status_core;
    end
  end

  // aclk side
  synchronizer u_request_sync (
    .clk  (aclk),
    .rst_n(aclk_reset_n),
    .d    (request),
    .q    (request_in_aclk)
  );

  assign capture = request_in_aclk != acknowledge;

  always_ff @(posedge aclk or negedge aclk_reset_n) begin
    if (!aclk_reset_n) begin
      acknowledge <= 1'b0;
      status_aclk <= '0;
    end else begin
      acknowledge <= request_in_aclk;
      if (capture) begin
        status_aclk <= held_status;
      end
    end
  end

  // Both enables are single flops in their own domains and never high together, so each is synchronized alone.
  synchronizer #(
    .WIDTH(2)
  ) u_source_sync (
    .clk  (aclk),
    .rst_n(rst_aclk_n),
    .d    ({running_b, running_a}),
    .q    (clock_source)
  );

endmodule
