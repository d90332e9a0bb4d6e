// Sum of the four soft streams into the output stream.
module combiner
  import lamoille_pkg::*;
(
  input  logic           clk_core,
  input  logic           core_reset_n,
  input  logic [1:0]     reference,

  input  logic [511:0]   soft_tdata,
  input  logic [3:0]     soft_tvalid,
  input  logic [3:0]     soft_tuser,
  input  logic [3:0]     soft_tuser_early,

  output logic [159:0]   out_tdata,
  output logic           out_tvalid,
  output logic           out_tuser,

  output logic [127:0]   reference_word,
  output logic           reference_marker
);

  logic [3:0][127:0] input_data;
  logic [127:0] reference_data;
  logic [3:0] input_valid;
  logic [3:0] input_user;
  logic [3:0] early_user;
  logic [2:0][1:0] reference_delay;
  logic [SLOTS-1:0][8:0] sum_low;
  logic [SLOTS-1:0][8:0] sum_high;
  logic tree_valid;
  logic tree_user;

  // edge 8, next to the partitions
  always_ff @(posedge clk_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      input_data <= '0;
      input_valid <= '0;
      input_user <= '0;
    end else begin
      input_data <= soft_tdata;
      input_valid <= soft_tvalid;
      input_user <= soft_tuser;
    end
  end

  // The reference aperture's marker five cycles ahead of the output register, for the tracker's fold phase.
  // out_tuser selects soft_tuser with the reference setting of that same cycle, delayed, so the word that carries
  // out_tuser has fold phase 0 also across a change of the reference setting.
  always_ff @(posedge clk_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      early_user <= '0;
      reference_delay <= '0;
    end else begin
      early_user <= soft_tuser_early;
      reference_delay <= {reference_delay[1:0], reference};
    end
  end

  assign reference_marker = early_user[reference];

  // The reference aperture's word is selected ahead of its own register, so that the template's
  // fold adders see no setting on their way. A new reference setting reaches the template's
  // words one cycle after it changes.
  always_ff @(posedge clk_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      reference_data <= '0;
    end else begin
      reference_data <= soft_tdata[128*reference +: 128];
    end
  end

  // edge 9, first level
  always_ff @(posedge clk_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      sum_low <= '0;
      sum_high <= '0;
      tree_valid <= 1'b0;
      tree_user <= 1'b0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        sum_low[s] <= 9'(input_data[0][8*s +: 8]) + 9'(input_data[1][8*s +: 8]);
        sum_high[s] <= 9'(input_data[2][8*s +: 8]) + 9'(input_data[3][8*s +: 8]);
      end
      tree_valid <= |input_valid;
      tree_user <= input_user[reference_delay[2]];
    end
  end

  // edge 10, output register
  always_ff @(posedge clk_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      out_tdata <= '0;
      out_tvalid <= 1'b0;
      out_tuser <= 1'b0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        out_tdata[10*s +: 10] <= 10'(sum_low[s]) + 10'(sum_high[s]);
      end
      out_tvalid <= tree_valid;
      out_tuser <= tree_user;
    end
  end

  assign reference_word = reference_data;

endmodule
