// Radix-4 Booth multiplier of a signed 16-bit multiplier by an unsigned 16-bit multiplicand.
// The multiplier is recoded into eight registered digits in {-2, -1, 0, +1, +2}, each of which selects 0, Y or 2Y
// of the multiplicand Y, inverted for a negative digit with the +1 placed in the next row. The sign extension of
// the 18-bit partial products is replaced by constant bits in the rows (1 and the inverted sign above each row, 1s
// from bit 32 up), and rows of 3:2 compressors reduce the nine rows to a sum and carry pair whose total is the
// product modulo 2^40. The pair goes to the correlator's carry-save accumulator in the same cycle.
//
// References:
//   "Comparison of Multipliers Based on Modified Booth Algorithm", section II.A (Booth Encoders, Table II, Radix-4
//   Coding Algorithm) and section III.A (Carry Save Adder).
//   "Design and Simulation of Low Power and Area Efficient 16x16 bit Hybrid Multiplier", section A (Modified Booth
//   stage, Table 1, Modified Booth Recoding Table for Radix-4) and section B (Wallace tree stage).
module booth_multiplier (
  input  logic        clk,

  input  logic [15:0] multiplier,
  input  logic [15:0] multiplicand,

  output logic [39:0] product_sum,
  output logic [39:0] product_carry
);

  logic [7:0]  one;
  logic [7:0]  two;
  logic [7:0]  negative;
  logic [17:0] partial [8];
  logic [39:0] row [9];
  logic [39:0] level1 [6];
  logic [39:0] level2 [4];
  logic [39:0] level3 [2];

  function automatic logic [79:0] compress(input logic [39:0] a, input logic [39:0] b, input logic [39:0] c);
    logic [39:0] sum;
    logic [39:0] carry;
    sum = a ^ b ^ c;
    carry = {(a[38:0] & b[38:0]) | (a[38:0] & c[38:0]) | (b[38:0] & c[38:0]), 1'b0};
    return {carry, sum};
  endfunction

  // recoding of bit pairs 2i+1, 2i with bit 2i-1
  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      logic [2:0] triplet;
      triplet = {multiplier[2 * i + 1], multiplier[2 * i], (i == 0) ? 1'b0 : multiplier[2 * i - 1]};
      one[i] <= triplet[1] ^ triplet[0];
      two[i] <= (triplet == 3'b011) || (triplet == 3'b100);
      negative[i] <= triplet[2];
    end
  end

  // partial products, two's complement less the +1 of a negation
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      logic [17:0] magnitude;
      magnitude = ({18{one[i]}} & {2'b00, multiplicand}) | ({18{two[i]}} & {1'b0, multiplicand, 1'b0});
      partial[i] = negative[i] ? ~magnitude : magnitude;
    end
  end

  // rows with the sign extension constant folded in
  always_comb begin
    row[0] = {20'd0, ~partial[0][17], partial[0][17], partial[0][17], partial[0][16:0]};
    for (int i = 1; i < 7; i++) begin
      row[i] = 40'({1'b1, ~partial[i][17], partial[i][16:0], 1'b0, negative[i - 1]}) << (2 * i - 2);
    end
    row[7] = {8'hFF, ~partial[7][17], partial[7][16:0], 1'b0, negative[6], 12'd0};
    row[8] = 40'(negative[7]) << 14;
  end

  // 3:2 compressor rows, nine to two
  always_comb begin
    {level1[1], level1[0]} = compress(row[0], row[1], row[2]);
    {level1[3], level1[2]} = compress(row[3], row[4], row[5]);
    {level1[5], level1[4]} = compress(row[6], row[7], row[8]);
    {level2[1], level2[0]} = compress(level1[0], level1[1], level1[2]);
    {level2[3], level2[2]} = compress(level1[3], level1[4], level1[5]);
    {level3[1], level3[0]} = compress(level2[0], level2[1], level2[2]);
    {product_carry, product_sum} = compress(level3[0], level3[1], level2[3]);
  end

endmodule
