// Gate-level bench of the top: reset to known outputs (+test=reset) and mode switching (+test=mode_switch)
`timescale 1ns/1fs

module top_gates_tb;

  localparam real CLK_A_PERIOD = 7.2727;
  localparam real CLK_B_PERIOD = 10.0;
  localparam real RESET_NS = 60.0;
  localparam int FIXED_LATENCY = 10;
  localparam int EDGES_CHECKED = 16;
  localparam int AXI_TIMEOUT = 2000;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_MODE = 8'h04;
  localparam logic [7:0] ADDR_GAIN = 8'h10;
  localparam logic [31:0] ID_VALUE = 32'h4C42_0200;

  string test;
  int seed;
  int round_trips;
  int errors = 0;

  function automatic void report_error(string text);
    errors++;
    if (errors <= 20) $display("ERROR at %0.3f ns: %s", $realtime, text);
  endfunction

  // Clocks
  // aclk is clk_a divided by two, as in the system. clk_b starts at a random phase and
  // can be held stopped, since only clk_a and aclk must run when rst_n is released.
  logic clk_a = 1'b0;
  logic clk_b = 1'b0;
  logic aclk = 1'b0;
  logic scan_clk = 1'b0;
  bit clk_b_on = 1'b1;
  real clk_b_offset;

  initial forever #(CLK_A_PERIOD / 2) clk_a = ~clk_a;
  always @(posedge clk_a) aclk <= ~aclk;
  initial forever #20.0 scan_clk = ~scan_clk;

  initial begin
    wait (clk_b_offset > 0.0);
    #(clk_b_offset);
    forever begin
      #(CLK_B_PERIOD / 2);
      if (clk_b_on) clk_b = ~clk_b;
    end
  end

  // Design
  logic rst_n = 1'b1;
  logic aresetn = 1'b1;
  logic [263:0] stream_in = '0;
  logic [159:0] out_tdata;
  logic out_tvalid;
  logic out_tuser;

  logic [7:0] s_axil_awaddr = '0;
  logic s_axil_awvalid = 1'b0;
  wire s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0] s_axil_wstrb = '0;
  logic s_axil_wvalid = 1'b0;
  wire s_axil_wready;
  wire [1:0] s_axil_bresp;
  wire s_axil_bvalid;
  logic s_axil_bready = 1'b0;
  logic [7:0] s_axil_araddr = '0;
  logic s_axil_arvalid = 1'b0;
  wire s_axil_arready;
  wire [31:0] s_axil_rdata;
  wire [1:0] s_axil_rresp;
  wire s_axil_rvalid;
  logic s_axil_rready = 1'b0;
  wire [19:0] scan_out;

  lamoille_bc dut (
    .clk_a         (clk_a),
    .clk_b         (clk_b),
    .scan_clk      (scan_clk),
    .rst_n         (rst_n),
    .ap0_tdata     (stream_in[63:0]),
    .ap0_tvalid    (stream_in[64]),
    .ap0_tuser     (stream_in[65]),
    .ap1_tdata     (stream_in[129:66]),
    .ap1_tvalid    (stream_in[130]),
    .ap1_tuser     (stream_in[131]),
    .ap2_tdata     (stream_in[195:132]),
    .ap2_tvalid    (stream_in[196]),
    .ap2_tuser     (stream_in[197]),
    .ap3_tdata     (stream_in[261:198]),
    .ap3_tvalid    (stream_in[262]),
    .ap3_tuser     (stream_in[263]),
    .out_tdata     (out_tdata),
    .out_tvalid    (out_tvalid),
    .out_tuser     (out_tuser),
    .aclk          (aclk),
    .aresetn       (aresetn),
    .s_axil_awaddr (s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata  (s_axil_wdata),
    .s_axil_wstrb  (s_axil_wstrb),
    .s_axil_wvalid (s_axil_wvalid),
    .s_axil_wready (s_axil_wready),
    .s_axil_bresp  (s_axil_bresp),
    .s_axil_bvalid (s_axil_bvalid),
    .s_axil_bready (s_axil_bready),
    .s_axil_araddr (s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata  (s_axil_rdata),
    .s_axil_rresp  (s_axil_rresp),
    .s_axil_rvalid (s_axil_rvalid),
    .s_axil_rready (s_axil_rready),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (20'd0),
    .scan_out      (scan_out)
  );

  // clk_core is taken at the output of the clock mux cell, whose name every netlist keeps.
  wire clk_core = dut.\u_clock_mux.u_core_select.u_mux .X;

  // Control outputs
  wire [10:0] controls = {out_tvalid, out_tuser, s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_bresp,
                          s_axil_arready, s_axil_rvalid, s_axil_rresp};
  bit check_controls = 1'b0;
  int unknown_samples = 0;
  real first_unknown = -1.0;
  logic [10:0] unknown_bits = '0;

  always @(negedge clk_a) begin
    if (check_controls) begin
      for (int i = 0; i < 11; i++) begin
        if (controls[i] !== 1'b0 && controls[i] !== 1'b1) unknown_bits[i] = 1'b1;
      end
      if ($isunknown(controls)) begin
        unknown_samples++;
        if (first_unknown < 0.0) first_unknown = $realtime;
      end
    end
  end

  function automatic string unknown_names();
    string names [11] = '{"s_axil_rresp[0]", "s_axil_rresp[1]", "s_axil_rvalid", "s_axil_arready",
                          "s_axil_bresp[0]", "s_axil_bresp[1]", "s_axil_bvalid", "s_axil_wready",
                          "s_axil_awready", "out_tuser", "out_tvalid"};
    string text = "";
    for (int i = 10; i >= 0; i--) begin
      if (unknown_bits[i]) text = {text, " ", names[i]};
    end
    return text;
  endfunction

  // AXI4-Lite master
  // Requests are driven 1 ns after a rising edge of aclk and the replies taken on the falling
  // edge, where the design's outputs are settled.
  task automatic aclk_next();
    @(posedge aclk);
    #1;
  endtask

  task automatic axil_write(input logic [7:0] address, input logic [31:0] data, output logic [1:0] response);
    bit address_done = 1'b0;
    bit data_done = 1'b0;
    int waited = 0;
    s_axil_awaddr = address;
    s_axil_awvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hF;
    s_axil_wvalid = 1'b1;
    s_axil_bready = 1'b1;
    while (!(address_done && data_done)) begin
      @(negedge aclk);
      if (s_axil_awready === 1'b1) address_done = 1'b1;
      if (s_axil_wready === 1'b1) data_done = 1'b1;
      aclk_next();
      if (address_done) s_axil_awvalid = 1'b0;
      if (data_done) s_axil_wvalid = 1'b0;
      if (++waited > AXI_TIMEOUT) begin
        report_error($sformatf("write to 0x%02h not accepted", address));
        return;
      end
    end
    forever begin
      @(negedge aclk);
      if (s_axil_bvalid === 1'b1) break;
      aclk_next();
      if (++waited > AXI_TIMEOUT) begin
        report_error($sformatf("no write response from 0x%02h", address));
        return;
      end
    end
    response = s_axil_bresp;
    aclk_next();
    s_axil_bready = 1'b0;
  endtask

  task automatic axil_read(input logic [7:0] address, output logic [31:0] data, output logic [1:0] response);
    int waited = 0;
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    s_axil_rready = 1'b1;
    forever begin
      @(negedge aclk);
      if (s_axil_arready === 1'b1) break;
      aclk_next();
      if (++waited > AXI_TIMEOUT) begin
        report_error($sformatf("read of 0x%02h not accepted", address));
        return;
      end
    end
    aclk_next();
    s_axil_arvalid = 1'b0;
    forever begin
      @(negedge aclk);
      if (s_axil_rvalid === 1'b1) break;
      aclk_next();
      if (++waited > AXI_TIMEOUT) begin
        report_error($sformatf("no read data from 0x%02h", address));
        return;
      end
    end
    data = s_axil_rdata;
    response = s_axil_rresp;
    aclk_next();
    s_axil_rready = 1'b0;
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    logic [1:0] response;
    axil_write(address, data, response);
    if (response !== 2'b00) report_error($sformatf("write of 0x%08h to 0x%02h answered %b", data, address, response));
  endtask

  task automatic wait_source(input logic [1:0] source);
    logic [31:0] data;
    logic [1:0] response;
    for (int polls = 0; polls < 200; polls++) begin
      axil_read(ADDR_MODE, data, response);
      if (data[9:8] === source) return;
    end
    report_error($sformatf("MODE never shows source %b, last read 0x%08h", source, data));
  endtask

  // Reset
  // Both resets are asserted together at a random time for their minimum length and released
  // at another random point of aclk.
  real released = 0.0;

  task automatic reset_pulse();
    #(30.0 + ($urandom % 10000) / 1000.0);
    rst_n = 1'b0;
    aresetn = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
    aresetn = 1'b1;
    released = $realtime;
  endtask

  // clk_core pulses
  bit watch_clock = 1'b0;
  real last_change = -1.0;
  real shortest_high = 1.0e9;
  real shortest_low = 1.0e9;
  real longest_low = 0.0;
  int short_pulses = 0;

  always @(clk_core) begin
    if (watch_clock) begin
      if (clk_core !== 1'b0 && clk_core !== 1'b1) begin
        report_error("clk_core unknown");
      end else if (last_change >= 0.0) begin
        real width;
        width = $realtime - last_change;
        if (clk_core === 1'b0 && width < shortest_high) shortest_high = width;
        if (clk_core === 1'b1 && width < shortest_low) shortest_low = width;
        if (clk_core === 1'b1 && width > longest_low) longest_low = width;
        // The clock generator's edges are exact to 1 fs, so 1 ps is margin enough for rounding.
        if (width < CLK_A_PERIOD / 2 - 0.001) begin
          short_pulses++;
          if (clk_core === 1'b1) report_error($sformatf("clk_core low for %0.3f ns", width));
          else report_error($sformatf("clk_core high for %0.3f ns", width));
        end
      end
      last_change = $realtime;
    end
  end

  // Source of each rising edge, from the clock generator's own edge times
  real clk_b_rise;

  function automatic real phase_of(real time_ns, real offset, real period);
    return time_ns - offset - period * $floor((time_ns - offset) / period);
  endfunction

  function automatic bit on_grid(real time_ns, real offset, real period);
    real phase = phase_of(time_ns, offset, period);
    return phase < 0.001 || phase > period - 0.001;
  endfunction

  task automatic check_source(input bit use_b);
    real previous = -1.0;
    real period = use_b ? CLK_B_PERIOD : CLK_A_PERIOD;
    repeat (EDGES_CHECKED) begin
      @(posedge clk_core);
      if (use_b ? !on_grid($realtime, clk_b_rise, CLK_B_PERIOD) : !on_grid($realtime, CLK_A_PERIOD / 2, CLK_A_PERIOD))
        report_error($sformatf("clk_core edge not on %s", use_b ? "clk_b" : "clk_a"));
      if (previous >= 0.0 && ($realtime - previous > period + 0.001 || $realtime - previous < period - 0.001))
        report_error($sformatf("clk_core period %0.3f ns on %s", $realtime - previous, use_b ? "clk_b" : "clk_a"));
      previous = $realtime;
    end
  endtask

  // Latency
  // One valid word with TUSER after a quiet gap, driven 0.4 ns after a clk_core edge like the
  // RTL bench does. With offset 0 and unit gain each output slot is 8 times the sum of the
  // four input slots.
  longint cycle = 0;
  logic [161:0] seen;

  task automatic step(input logic [263:0] word);
    @(posedge clk_core);
    #0.4;
    seen = {out_tuser, out_tvalid, out_tdata};
    cycle++;
    stream_in = word;
  endtask

  task automatic latency_probe(input string mode, output int latency);
    logic [263:0] marker;
    logic [159:0] expected = '0;
    longint marker_cycle;
    latency = -1;
    repeat (24) step('0);
    for (int n = 0; n < 4; n++) begin
      marker[66*n +: 32] = $urandom;
      marker[66*n + 32 +: 32] = $urandom;
      marker[66*n + 64] = 1'b1;
      marker[66*n + 65] = 1'b1;
    end
    for (int s = 0; s < 16; s++) begin
      int sum = 0;
      for (int n = 0; n < 4; n++) sum += 8 * marker[66*n + 4*s +: 4];
      expected[10*s +: 10] = 10'(sum);
    end
    step(marker);
    marker_cycle = cycle;
    for (int i = 0; i < 40; i++) begin
      step('0);
      if (seen[160] === 1'b1 && latency < 0) begin
        latency = int'(cycle - marker_cycle);
        if (seen[159:0] !== expected) report_error($sformatf("mode %s: output word %h, expected %h", mode,
                                                              seen[159:0], expected));
        if (seen[161] !== 1'b1) report_error($sformatf("mode %s: out_tuser missing on the marker word", mode));
      end
    end
    if (latency < 0) report_error($sformatf("mode %s: no valid output word within 40 cycles", mode));
    else if (latency != FIXED_LATENCY) report_error($sformatf("mode %s: latency %0d cycles", mode, latency));
  endtask

  // Tests
  task automatic run_reset();
    logic [31:0] data;
    logic [1:0] response;
    clk_b_on = 1'b0;
    reset_pulse();
    check_controls = 1'b1;
    repeat (150) @(posedge aclk);
    write_register(ADDR_GAIN, 32'h1010_1010);
    axil_read(ADDR_ID, data, response);
    if (data !== ID_VALUE || response !== 2'b00) report_error($sformatf("ID reads 0x%08h, %b", data, response));
    repeat (20) @(posedge aclk);
    check_controls = 1'b0;
    if (unknown_samples > 0) begin
      $display("FAIL reset_four_state: %0d clk_a samples with an unknown control output, first at %0.3f ns after release:%s",
               unknown_samples, first_unknown - released, unknown_names());
    end else if (errors > 0) begin
      $display("FAIL reset_four_state: outputs known but %0d errors", errors);
    end else begin
      $display("PASS reset_four_state: 11 control output bits known in every clk_a cycle from the release");
    end
  endtask

  task automatic run_mode_switch();
    string latency_a = "";
    string latency_b = "";
    int latency;
    real written;
    string figures;
    reset_pulse();
    watch_clock = 1'b1;
    wait_source(2'b01);
    longest_low = 0.0;
    check_source(1'b0);
    latency_probe("A", latency);
    latency_a = $sformatf("%s %0d", latency_a, latency);

    for (int trip = 0; trip < round_trips; trip++) begin
      for (int use_b = 1; use_b >= 0; use_b--) begin
        repeat ($urandom % 16) aclk_next();
        written = $realtime;
        write_register(ADDR_MODE, use_b);
        wait_source(use_b ? 2'b10 : 2'b01);
        $display("switch to %s: write at %0.3f ns, %0.3f ns after a clk_b edge, clk_core stopped for %0.3f ns",
                 use_b ? "B" : "A", written, phase_of(written, clk_b_rise, CLK_B_PERIOD), longest_low);
        longest_low = 0.0;
        check_source(use_b);
        latency_probe(use_b ? "B" : "A", latency);
        if (use_b) latency_b = $sformatf("%s %0d", latency_b, latency);
        else latency_a = $sformatf("%s %0d", latency_a, latency);
      end
    end

    figures = $sformatf("shortest clk_core high %0.3f ns, low %0.3f ns (limit %0.3f), latency A%s, B%s cycles",
                        shortest_high, shortest_low, CLK_A_PERIOD / 2, latency_a, latency_b);
    if (errors == 0) $display("PASS mode_switch_gates: %0d switches, %s", 2 * round_trips, figures);
    else $display("FAIL mode_switch_gates: %0d errors, %0d short pulses, %s", errors, short_pulses, figures);
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test)) test = "reset";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("round_trips=%d", round_trips)) round_trips = 2;
    $display("seed %0d", seed);
    void'($urandom(seed));
    clk_b_offset = 0.001 + ($urandom % 10000) / 1000.0;
    clk_b_rise = clk_b_offset + CLK_B_PERIOD / 2;
    $display("clk_b offset %0.3f ns", clk_b_offset);
    if (test == "reset") run_reset();
    else if (test == "mode_switch") run_mode_switch();
    else $display("FAIL %s: unknown test", test);
    $finish;
  end

  // Watchdog
  initial begin
    #200_000;
    $display("FAIL %s: bench watchdog at 200 us", test == "reset" ? "reset_four_state" : "mode_switch_gates");
    $finish;
  end

endmodule
