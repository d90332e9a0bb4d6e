// Integer word delay of the aperture stream, with its TVALID and TUSER history.
// Port A writes word t at t mod 256 and port B reads word t - W at (t - W) mod 256 on the same edge, so the read
// never meets the write address. W = 0 is served from a copy of the input register instead. A fill counter marks
// words not written since reset, which the funnel stage replaces by zero counts.
module delay_line (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [63:0] word,
  input  logic        word_valid,
  input  logic        word_user,

  input  logic [11:0] offset_integer,
  input  logic [2:0]  offset_fraction,

  output logic [63:0] read_data,
  output logic [63:0] bypass_data,
  output logic        read_bypass,
  output logic        current_zero,
  output logic        previous_zero,
  output logic [3:0]  slot_offset,
  output logic [2:0]  fraction,
  output logic        read_valid,
  output logic        read_user
);

  logic [7:0]   write_address;
  logic [8:0]   fill_count;
  logic [7:0]   word_offset;
  logic [7:0]   read_address;
  logic         read_enable;
  logic [31:0]  sram_low_data;
  logic [31:0]  sram_high_data;

  logic [7:0]   previous_word_offset;
  logic [7:0]   history_address;
  logic [255:0] history_valid;
  logic [255:0] history_user;
  logic [63:0]  bypass_copy;
  logic         bypass_copy_select;
  logic         current_zero_copy;
  logic         previous_zero_copy;
  logic [3:0]   slot_offset_copy;
  logic [2:0]   fraction_copy;

  assign word_offset = offset_integer[11:4];
  assign read_address = write_address - word_offset;
  assign read_enable = word_offset != 8'd0;

  // write pointer and fill count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_address <= '0;
      fill_count <= '0;
    end else begin
      write_address <= write_address + 8'd1;
      if (!fill_count[8]) begin
        fill_count <= fill_count + 9'd1;
      end
    end
  end

  // slots 0 to 7
  sram_2p_256x32 u_sram_low (
    .clk           (clk),
    .write_enable  (1'b1),
    .write_address (write_address),
    .write_data    (word[31:0]),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (sram_low_data)
  );

  // slots 8 to 15
  sram_2p_256x32 u_sram_high (
    .clk           (clk),
    .write_enable  (1'b1),
    .write_address (write_address),
    .write_data    (word[63:32]),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (sram_high_data)
  );

  // TVALID and TUSER history, in groups of eight words. Each group is clocked only while the write pointer is
  // inside it, one cycle in 32.
  for (genvar g = 0; g < 32; g++) begin : gen_history
    logic       group_clk;
    logic [7:0] valid_words;
    logic [7:0] user_words;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (write_address[7:3] == 5'(g)),
      .test_enable (scan_en),
      .gated_clk   (group_clk)
    );

    always_ff @(posedge group_clk or negedge rst_n) begin
      if (!rst_n) begin
        valid_words <= '0;
        user_words <= '0;
      end else begin
        valid_words[write_address[2:0]] <= word_valid;
        user_words[write_address[2:0]] <= word_user;
      end
    end

    assign history_valid[8 * g +: 8] = valid_words;
    assign history_user[8 * g +: 8] = user_words;
  end

  // offset sampled on the read edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_word_offset <= '0;
      bypass_copy_select <= 1'b0;
      current_zero_copy <= 1'b1;
      previous_zero_copy <= 1'b1;
      slot_offset_copy <= '0;
      fraction_copy <= '0;
    end else begin
      previous_word_offset <= word_offset;
      bypass_copy_select <= !read_enable;
      current_zero_copy <= {1'b0, word_offset} > fill_count;
      previous_zero_copy <= (word_offset != previous_word_offset) || ({1'b0, word_offset} >= fill_count);
      slot_offset_copy <= offset_integer[3:0];
      fraction_copy <= offset_fraction;
    end
  end

  always_ff @(posedge clk) begin
    history_address <= read_address;
    bypass_copy <= word;
  end

  // read data register, straight from the macro outputs
  always_ff @(posedge clk) begin
    read_data <= {sram_high_data, sram_low_data};
    bypass_data <= bypass_copy;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_bypass <= 1'b0;
      current_zero <= 1'b1;
      previous_zero <= 1'b1;
      slot_offset <= '0;
      fraction <= '0;
      read_valid <= 1'b0;
      read_user <= 1'b0;
    end else begin
      read_bypass <= bypass_copy_select;
      current_zero <= current_zero_copy;
      previous_zero <= previous_zero_copy;
      slot_offset <= slot_offset_copy;
      fraction <= fraction_copy;
      read_valid <= history_valid[history_address] && !current_zero_copy;
      read_user <= history_user[history_address] && !current_zero_copy;
    end
  end

endmodule
