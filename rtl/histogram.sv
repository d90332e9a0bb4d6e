// Fold of the soft stream into 64 bins over the symbol period, and the correlation bank.
// Slot i of a word at fold phase p lands in bin (16p + i) >> k. We first sum the slots that share a bin, so every
// word adds one group sum to each of its 2^(4-k) bins (k <= 4) or its whole sum to one bin (k = 5, 6), and the bins
// take one word a cycle with no read-modify-write hazard. At the end of an integration the bins are cleared, and
// copied unchanged into the correlation bank when the strobe says so. The correlator scales the one bin it reads.
module histogram
  import lamoille_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic [127:0]          soft_word,
  input  logic [7:0]            fold_phase,
  input  logic                  fold_end,
  input  logic                  fold_copy,

  input  logic [2:0]            period_code,

  output logic [BINS-1:0][19:0] bank
);

  logic [2:0]            period;
  logic [3:0]            bin_mask;

  logic [7:0]            fold_phase_reg;
  logic                  fold_end_reg;
  logic                  fold_copy_reg;

  logic [7:0]            slot [SLOTS];
  logic [8:0]            pair [8];
  logic [9:0]            quad [4];
  logic [9:0]            group [SLOTS];
  logic [7:0]            group_phase;
  logic                  group_end;
  logic                  group_copy;

  logic [10:0]           octet [2];
  logic [11:0]           whole;
  logic [11:0]           increment [SLOTS];
  logic [5:0]            first_bin;
  logic                  increment_end;
  logic                  increment_copy;

  logic [BINS-1:0][19:0] bin_total;
  logic                  clear;
  logic                  copy;
  logic                  bank_clk;

  // period code 7 acts as 6
  assign period = (period_code == 3'd7) ? 3'd6 : period_code;
  assign bin_mask = (period < 3'd4) ? 4'((1 << (3'd4 - period)) - 1) : 4'd0;

  // fold strobes, one cycle ahead of the word they describe
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fold_phase_reg <= '0;
      fold_end_reg <= 1'b0;
      fold_copy_reg <= 1'b0;
    end else begin
      fold_phase_reg <= fold_phase;
      fold_end_reg <= fold_end;
      fold_copy_reg <= fold_copy;
    end
  end

  // sums of two and four slots
  always_comb begin
    for (int j = 0; j < SLOTS; j++) begin
      slot[j] = soft_word[8 * j +: 8];
    end
    for (int j = 0; j < 8; j++) begin
      pair[j] = {1'b0, slot[2 * j]} + {1'b0, slot[2 * j + 1]};
    end
    for (int j = 0; j < 4; j++) begin
      quad[j] = {1'b0, pair[2 * j]} + {1'b0, pair[2 * j + 1]};
    end
  end

  // Lane j holds the group of slot j. Only the first lane of a group is used later, so the other lanes keep their
  // own slot or pair and the flops above eight bits in them drop out in synthesis.
  always_ff @(posedge clk) begin
    for (int j = 0; j < SLOTS; j++) begin
      if (period == 3'd0 || j % 2 == 1) begin
        group[j] <= {2'b00, slot[j]};
      end else if (period == 3'd1 || j % 4 == 2) begin
        group[j] <= {1'b0, pair[j / 2]};
      end else begin
        group[j] <= quad[j / 4];
      end
    end
    group_phase <= fold_phase_reg;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_end <= 1'b0;
      group_copy <= 1'b0;
    end else begin
      group_end <= fold_end_reg;
      group_copy <= fold_copy_reg;
    end
  end

  // sums of eight and sixteen slots
  always_comb begin
    for (int j = 0; j < 2; j++) begin
      octet[j] = {1'b0, group[8 * j]} + {1'b0, group[8 * j + 4]};
    end
    whole = {2'b00, group[0]} + {2'b00, group[4]} + {2'b00, group[8]} + {2'b00, group[12]};
  end

  // Increment lane j serves the bin_total b with b mod 16 = j, so each group sum is copied to every lane that can need it.
  always_ff @(posedge clk) begin
    for (int j = 0; j < SLOTS; j++) begin
      case (period)
        3'd0: increment[j] <= {2'b00, group[j]};
        3'd1: increment[j] <= {2'b00, group[2 * (j % 8)]};
        3'd2: increment[j] <= {2'b00, group[4 * (j % 4)]};
        3'd3: increment[j] <= {1'b0, octet[j % 2]};
        default: increment[j] <= whole;
      endcase
    end
    if (period <= 3'd4) begin
      first_bin <= 6'({group_phase, 4'b0000} >> period);
    end else begin
      first_bin <= 6'(group_phase >> (period - 3'd4));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      increment_end <= 1'b0;
      increment_copy <= 1'b0;
      clear <= 1'b0;
      copy <= 1'b0;
    end else begin
      increment_end <= group_end;
      increment_copy <= group_copy;
      clear <= increment_end;
      copy <= increment_end && increment_copy;
    end
  end

  // Bins, each with its own adder so that the add and saturation are alone in their cycle. The word that carries
  // fold_end is added in the cycle before the clear, so the copy includes it. A bin is clocked only in the cycles
  // that hit or clear it, which is one cycle in four at most between clears.
  for (genvar b = 0; b < BINS; b++) begin : gen_bin
    logic        hit;
    logic [20:0] total;
    logic        bin_clk;
    logic [19:0] count;

    assign hit = ((6'(b) ^ first_bin) & ~{2'b00, bin_mask}) == 6'd0;
    assign total = {1'b0, count} + 21'(increment[b % SLOTS]);

    clock_gate u_gate (
      .clk         (clk),
      .enable      (clear || hit),
      .test_enable (scan_en),
      .gated_clk   (bin_clk)
    );

    always_ff @(posedge bin_clk) begin
      if (clear) begin
        count <= hit ? 20'(increment[b % SLOTS]) : 20'd0;
      end else begin
        count <= total[20] ? 20'hFFFFF : total[19:0];
      end
    end

    assign bin_total[b] = count;
  end

  // correlation bank
  clock_gate u_bank_gate (
    .clk         (clk),
    .enable      (copy),
    .test_enable (scan_en),
    .gated_clk   (bank_clk)
  );

  always_ff @(posedge bank_clk) begin
    bank <= bin_total;
  end

endmodule
