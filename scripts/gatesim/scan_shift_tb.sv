// Scan shift through every chain of a partition or of the top
`timescale 1ns/1ps

module scan_shift_tb;

`ifdef TOP
  localparam int CHAINS = 20;
`else
  localparam int CHAINS = 4;
`endif
  localparam int MAX_CYCLES = 16384;
  localparam int WINDOW = 64;
  localparam int MIN_PATTERN = 256;

  logic scan_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  initial forever #20.0 scan_clk = ~scan_clk;

`ifdef TOP
  lamoille_bc dut (
    .clk_a         (1'b0),
    .clk_b         (1'b0),
    .scan_clk      (scan_clk),
    .rst_n         (1'b1),
    .ap0_tdata     (64'd0),
    .ap0_tvalid    (1'b0),
    .ap0_tuser     (1'b0),
    .ap1_tdata     (64'd0),
    .ap1_tvalid    (1'b0),
    .ap1_tuser     (1'b0),
    .ap2_tdata     (64'd0),
    .ap2_tvalid    (1'b0),
    .ap2_tuser     (1'b0),
    .ap3_tdata     (64'd0),
    .ap3_tvalid    (1'b0),
    .ap3_tuser     (1'b0),
    .aclk          (1'b0),
    .aresetn       (1'b1),
    .s_axil_awaddr (8'd0),
    .s_axil_awvalid(1'b0),
    .s_axil_wdata  (32'd0),
    .s_axil_wstrb  (4'd0),
    .s_axil_wvalid (1'b0),
    .s_axil_bready (1'b0),
    .s_axil_araddr (8'd0),
    .s_axil_arvalid(1'b0),
    .s_axil_rready (1'b0),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`else
  aperture_channel dut (
    .clk_core (scan_clk),
    .rst_n    (1'b1),
    .test_mode(1'b1),
    .scan_en  (1'b1),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`endif

  // Bits in and out
  logic in_bits [CHAINS][MAX_CYCLES];
  logic out_bits [CHAINS][MAX_CYCLES];

  int cycles;
  int seed;
  int expected_flops;
  int failures = 0;
  int total = 0;
  int shortest = MAX_CYCLES;
  int longest = 0;

  // Lengths
  // The last WINDOW bits out of a chain are looked up in the bits that went in, which gives
  // the chain's length, and then every bit out from that length on must equal its bit in.
  function automatic int find_length(int chain);
    int hits = 0;
    int length = -1;
    for (int t = cycles - WINDOW; t < cycles; t++) begin
      if (out_bits[chain][t] !== 1'b0 && out_bits[chain][t] !== 1'b1) return -1;
    end
    for (int start = 0; start <= cycles - WINDOW; start++) begin
      bit same = 1'b1;
      for (int i = 0; i < WINDOW && same; i++) begin
        if (in_bits[chain][start + i] !== out_bits[chain][cycles - WINDOW + i]) same = 1'b0;
      end
      if (same) begin
        hits++;
        length = cycles - WINDOW - start;
      end
    end
    return hits == 1 ? length : -1;
  endfunction

  initial begin
    int length;
    int wrong;
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 4096;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("flops=%d", expected_flops)) expected_flops = -1;
    if (cycles > MAX_CYCLES) begin
      $display("FAIL scan_shift: %0d cycles asked, the bench holds %0d", cycles, MAX_CYCLES);
      $finish;
    end
    void'($urandom(seed));

    // Shift
    // Inputs change on the falling edge and outputs are taken just before it, so a chain of
    // N flops returns the bit driven at cycle t at cycle t + N.
    for (int t = 0; t < cycles; t++) begin
      @(negedge scan_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        out_bits[chain][t] = scan_out[chain];
        in_bits[chain][t] = $urandom % 2;
        scan_in[chain] = in_bits[chain][t];
      end
    end

    // Check
    for (int chain = 0; chain < CHAINS; chain++) begin
      length = find_length(chain);
      wrong = 0;
      if (length > 0) begin
        for (int t = length; t < cycles; t++) begin
          if (out_bits[chain][t] !== in_bits[chain][t - length]) wrong++;
        end
      end
      if (length <= 0) begin
        $display("chain %0d: pattern not found at scan_out[%0d]", chain, chain);
        failures++;
      end else if (cycles - length < MIN_PATTERN) begin
        $display("chain %0d: %0d flops leave only %0d bits of pattern in %0d cycles", chain, length,
                 cycles - length, cycles);
        failures++;
      end else if (wrong > 0) begin
        $display("chain %0d: %0d flops, %0d of %0d bits wrong", chain, length, wrong, cycles - length);
        failures++;
      end else begin
        $display("chain %0d: %0d flops, %0d bits exact", chain, length, cycles - length);
      end
      if (length > 0) begin
        total += length;
        if (length < shortest) shortest = length;
        if (length > longest) longest = length;
      end
    end

    if (failures > 0) begin
      $display("FAIL scan_shift: %0d of %0d chains wrong", failures, CHAINS);
    end else if (expected_flops >= 0 && total != expected_flops) begin
      $display("FAIL scan_shift: chains hold %0d flops, the netlist has %0d scan flops", total, expected_flops);
    end else begin
      $display("PASS scan_shift: %0d chains, %0d to %0d flops, %0d in all", CHAINS, shortest, longest, total);
    end
    $finish;
  end

endmodule
