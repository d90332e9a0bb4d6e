// Counts, on every edge of a register bank's clock, how many of its words change and
// whether any does. The words are WIDTH / WORD bits each.
module bank_duty #(
  parameter int    WIDTH = 1,
  parameter int    WORD = 1,
  parameter string NAME = "bank"
) (
  input logic             clk,
  input logic [WIDTH-1:0] value
);

  localparam int WORDS = WIDTH / WORD;

  logic [WIDTH-1:0] previous;
  longint           cycles = 0;
  longint           busy_cycles = 0;
  longint           word_changes = 0;

  always @(posedge clk) begin
    int changed;
    changed = 0;
    for (int w = 0; w < WORDS; w++) begin
      if (value[w * WORD +: WORD] !== previous[w * WORD +: WORD]) begin
        changed++;
      end
    end
    cycles++;
    word_changes += changed;
    if (changed > 0) begin
      busy_cycles++;
    end
    previous <= value;
  end

  final begin
    $display("DUTY %s words %0d cycles %0d busy %0d word_changes %0d", NAME, WORDS, cycles, busy_cycles, word_changes);
  end

endmodule
