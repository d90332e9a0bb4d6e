// Reset distribution stage: asynchronous assertion, release one edge after its input
module reset_stage (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_out
);

  logic released;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      released <= 1'b0;
    end else begin
      released <= 1'b1;
    end
  end

  // Under test_mode the stage is on a scan chain, so its value must not reach the resets.
  assign rst_n_out = released | test_mode;

endmodule
