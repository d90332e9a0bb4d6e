// Aperture stream input register
module channel_input (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [63:0] ap_tdata,
  input  logic        ap_tvalid,
  input  logic        ap_tuser,

  output logic [63:0] word,
  output logic        word_valid,
  output logic        word_user
);

  // The data register has a reset as well, so a word captured while rst_n is asserted never enters the delay line.
  // TUSER is carried only by a transfer: a word without TVALID enters as zero counts with TUSER low.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word <= '0;
      word_valid <= 1'b0;
      word_user <= 1'b0;
    end else begin
      word <= ap_tvalid ? ap_tdata : '0;
      word_valid <= ap_tvalid;
      word_user <= ap_tvalid && ap_tuser;
    end
  end

endmodule
