--- a/tb/lamoille_bc_tb.sv
+++ b/tb/lamoille_bc_tb.sv
@@ -15,11 +15,12 @@
   localparam logic [7:0] ADDR_OFFSET0 = 8'h20;
   localparam logic [7:0] ADDR_LAG0 = 8'h30;
   localparam logic [7:0] ADDR_SEARCH = 8'h40;
+  localparam logic [7:0] ADDR_PEAK0 = 8'h50;
 
   localparam logic [1:0] RESP_OKAY = 2'b00;
   localparam logic [1:0] RESP_SLVERR = 2'b10;
 
-  localparam logic [31:0] ID_VALUE = 32'h4C42_0100;
+  localparam logic [31:0] ID_VALUE = 32'h4C42_0101;
   localparam logic [31:0] MODE_A_RUNNING = 32'h0000_0100;
   localparam logic [31:0] MODE_B_RUNNING = 32'h0000_0201;
 
@@ -735,6 +736,13 @@
   logic [161:0] case_expect [0:MAX_LINES-1];
   logic [63:0] case_events [0:4095];
   logic [103:0] case_final [0:255];
+  logic [55:0] case_peaks [0:1023];
+
+  // Peak loads of peaks.hex by aperture, after the reset value at index 0
+  int load_count [4];
+  int load_search [4][256];
+  logic [5:0] load_lag [4][256];
+  logic [31:0] load_value [4][256];
 
   function automatic bit file_exists(string path);
     int handle = $fopen(path, "r");
@@ -757,6 +765,9 @@
       default: begin
         if (address >= ADDR_OFFSET0 && address < ADDR_LAG0) return $sformatf("OFFSET%0d", (address - ADDR_OFFSET0) / 4);
         if (address >= ADDR_LAG0 && address < ADDR_SEARCH) return $sformatf("LAG%0d", (address - ADDR_LAG0) / 4);
+        if (address >= ADDR_PEAK0 && address < ADDR_PEAK0 + 8'd16) begin
+          return $sformatf("PEAK%0d", (address - ADDR_PEAK0) / 4);
+        end
         return $sformatf("0x%02h", address);
       end
     endcase
@@ -772,6 +783,12 @@
     $display("lags:%s", line);
     line = "";
     for (int n = 0; n < 4; n++) begin
+      read_register(ADDR_PEAK0 + 8'(4 * n), data);
+      line = {line, $sformatf(" PEAK%0d %0d", n, $signed(data))};
+    end
+    $display("peaks:%s", line);
+    line = "";
+    for (int n = 0; n < 4; n++) begin
       read_register(ADDR_OFFSET0 + 8'(4 * n), data);
       line = {line, $sformatf(" OFFSET%0d %0d+%0d/8", n, data[14:3], data[2:0])};
     end
@@ -783,11 +800,130 @@
     $display("SEARCH %0d", data[15:0]);
   endtask
 
-  task automatic run_case(input string name, input bit need_expect, input bit need_final);
+  // Register watches beside the stream
+  bit stream_running = 1'b0;
+  bit watch_done = 1'b1;
+
+  function automatic int last_load(int aperture, int search);
+    int last = 0;
+    for (int i = 0; i < load_count[aperture]; i++) if (load_search[aperture][i] == search) last = i;
+    return last;
+  endfunction
+
+  function automatic int find_load(int aperture, bit is_peak, logic [31:0] data, int from);
+    for (int i = from; i < load_count[aperture]; i++) begin
+      if (is_peak && data === load_value[aperture][i]) return i;
+      if (!is_peak && data === {26'd0, load_lag[aperture][i]}) return i;
+    end
+    return -1;
+  endfunction
+
+  // Every PEAKN and LAGN read must show a load of peaks.hex at or after the one that the aperture's read before
+  // showed, so the two step through each search together. Once STATUS bit 0 has read 0 at the end of an
+  // acquisition, both must show the last load of its search.
+  task automatic watch_peak_loads(input string name);
+    int position [4] = '{0, 0, 0, 0};
+    int searches = 0;
+    int finished = 0;
+    int between = 0;
+    int wrong = 0;
+    bit busy = 1'b0;
+    logic [31:0] data;
+    for (int n = 0; n < 4; n++) begin
+      if (load_search[n][load_count[n] - 1] > searches) searches = load_search[n][load_count[n] - 1];
+    end
+
+    while (stream_running && finished < searches && wrong < 10) begin
+      read_register(ADDR_STATUS, data);
+      if (data[0] === 1'b1) begin
+        busy = 1'b1;
+      end else if (busy) begin
+        busy = 1'b0;
+        finished++;
+        for (int n = 0; n < 4; n++) if (position[n] < last_load(n, finished)) position[n] = last_load(n, finished);
+      end
+      for (int n = 0; n < 4; n++) begin
+        for (int k = 0; k < 2; k++) begin
+          logic [7:0] address = k == 0 ? ADDR_PEAK0 + 8'(4 * n) : ADDR_LAG0 + 8'(4 * n);
+          int found;
+          read_register(address, data);
+          found = find_load(n, k == 0, data, position[n]);
+          if (found < 0) begin
+            wrong++;
+            report_error($sformatf("%s: %s reads 0x%08h, which is no load from #%0d (search %0d, lag %0d, %0d) on",
+                                   name, register_name(address), data, position[n], load_search[n][position[n]],
+                                   load_lag[n][position[n]], $signed(load_value[n][position[n]])));
+          end else begin
+            position[n] = found;
+            if (load_search[n][found] > 0 && found != last_load(n, load_search[n][found])) between++;
+          end
+        end
+      end
+    end
+
+    if (finished < searches) begin
+      report_error($sformatf("%s: %0d of %0d acquisitions seen to end", name, finished, searches));
+    end
+    if (between == 0) report_error($sformatf("%s: no read fell between the first and the last load of a search", name));
+    $display("%s: peak and lag reads followed the loads of %0d searches, %0d reads between a first and a last load",
+             name, finished, between);
+  endtask
+
+  // From the end of the acquisition, LAGN and PEAKN must hold through every fine pass.
+  task automatic watch_tracking(input string name);
+    logic [31:0] data;
+    logic [31:0] held [8];
+    bit tracking = 1'b0;
+    bit loaded = 1'b0;
+    int wrong = 0;
+    int updates_first;
+    int updates_last;
+    while (stream_running && !tracking) begin
+      read_register(ADDR_STATUS, data);
+      tracking = data[1:0] === 2'b10;
+    end
+    if (!tracking) begin
+      report_error($sformatf("%s: tracking never seen", name));
+      return;
+    end
+    updates_first = int'(data[31:16]);
+    updates_last = updates_first;
+    for (int i = 0; i < 8; i++) begin
+      read_register(i < 4 ? ADDR_PEAK0 + 8'(4 * i) : ADDR_LAG0 + 8'(4 * (i - 4)), held[i]);
+      if (i < 4 && held[i] != 0) loaded = 1'b1;
+    end
+    if (!loaded) report_error($sformatf("%s: every PEAKN reads 0 after the acquisition", name));
+
+    while (stream_running && wrong < 10) begin
+      read_register(ADDR_STATUS, data);
+      updates_last = int'(data[31:16]);
+      for (int i = 0; i < 8; i++) begin
+        logic [7:0] address = i < 4 ? ADDR_PEAK0 + 8'(4 * i) : ADDR_LAG0 + 8'(4 * (i - 4));
+        read_register(address, data);
+        if (data !== held[i]) begin
+          wrong++;
+          report_error($sformatf("%s: %s reads 0x%08h while tracking, 0x%08h after the acquisition", name,
+                                 register_name(address), data, held[i]));
+        end
+      end
+    end
+    $display("%s: LAGN and PEAKN held through %0d fine updates", name, updates_last - updates_first);
+    if (updates_last - updates_first < 2) report_error($sformatf("%s: %0d fine updates while watched", name,
+                                                                 updates_last - updates_first));
+  endtask
+
+  task automatic watch_registers(input string name, input bit peak_loads, input bit tracking);
+    if (peak_loads) watch_peak_loads(name);
+    if (tracking) watch_tracking(name);
+    watch_done = 1'b1;
+  endtask
+
+  task automatic run_case(input string name, input bit need_expect, input bit need_final, input bit watch_track = 1'b0);
     string folder = {"tests/cases/", name, "/"};
     bit have_expect;
     bit have_events;
     bit have_final;
+    bit have_peaks;
     int lines;
     int settle;
     int first;
@@ -801,6 +937,7 @@
     foreach (case_setup[i]) case_setup[i] = {8'hFF, 32'd0};
     foreach (case_events[i]) case_events[i] = {24'hFFFFFF, 40'd0};
     foreach (case_final[i]) case_final[i] = {8'hFF, 96'd0};
+    foreach (case_peaks[i]) case_peaks[i] = {8'hFF, 48'd0};
 
     // Load
     foreach (case_meta[i]) case_meta[i] = '0;
@@ -810,6 +947,7 @@
     have_expect = file_exists({folder, "expect.hex"});
     have_events = file_exists({folder, "events.hex"});
     have_final = file_exists({folder, "final.hex"});
+    have_peaks = file_exists({folder, "peaks.hex"});
     if (need_expect && !have_expect) fatal({"missing ", folder, "expect.hex"});
     if (need_final && !have_final) fatal({"missing ", folder, "final.hex"});
 
@@ -823,11 +961,29 @@
     if (have_expect) $readmemh({folder, "expect.hex"}, case_expect, 0, lines - 1);
     if (have_events) $readmemh({folder, "events.hex"}, case_events);
     if (have_final) $readmemh({folder, "final.hex"}, case_final);
+    if (have_peaks) $readmemh({folder, "peaks.hex"}, case_peaks);
+    for (int n = 0; n < 4; n++) begin
+      load_count[n] = 1;
+      load_search[n][0] = 0;
+      load_lag[n][0] = '0;
+      load_value[n][0] = '0;
+    end
+    for (int i = 0; i < 1024 && case_peaks[i][55:48] != 8'hFF; i++) begin
+      int n = int'(case_peaks[i][47:40]);
+      if (n > 3 || load_count[n] == 256) begin
+        fatal($sformatf("%s: peaks.hex line %0d names aperture %0d or one load too many", name, i, n));
+      end
+      load_search[n][load_count[n]] = int'(case_peaks[i][55:48]);
+      load_lag[n][load_count[n]] = case_peaks[i][37:32];
+      load_value[n][load_count[n]] = case_peaks[i][31:0];
+      load_count[n]++;
+    end
     begin
       string files = "";
       if (have_expect) files = {files, " expect"};
       if (have_events) files = {files, " events"};
       if (have_final) files = {files, " final"};
+      if (have_peaks) files = {files, " peaks"};
       $display("case %s: %0d lines in func_%s, %0d cycles after the stream, files:%s", name, lines,
                case_meta[1] != 0 ? "b" : "a", settle, files);
     end
@@ -843,6 +999,13 @@
     idle(96);
 
     // Stream
+    stream_running = 1'b1;
+    if (have_peaks || watch_track) begin
+      watch_done = 1'b0;
+      fork
+        watch_registers(name, have_peaks, watch_track);
+      join_none
+    end
     for (int i = 0; i < lines; i++) begin
       while (case_events[event_index][63:40] == 24'(i)) begin
         write_queue.push_back({case_events[event_index][39:32], case_events[event_index][31:0]});
@@ -865,6 +1028,8 @@
       end
     end
     wait (write_queue.size() == 0 && !write_busy);
+    stream_running = 1'b0;
+    wait (watch_done);
     if (have_expect) $display("case %s: %0d words compared, %0d mismatches", name, lines - first, mismatches);
 
     // Throughput
@@ -887,6 +1052,13 @@
         logic [31:0] mask = case_final[i][95:64];
         logic [31:0] low = case_final[i][63:32];
         logic [31:0] high = case_final[i][31:0];
+
+        // The cases that release 1.0 reads as well expect its ID, so the ID is held to this release's own.
+        if (address == ADDR_ID && (low & 32'hFFFF_0000) == (ID_VALUE & 32'hFFFF_0000)) begin
+          mask = '1;
+          low = ID_VALUE;
+          high = ID_VALUE;
+        end
         read_register(address, data);
         if ((data & mask) < low || (data & mask) > high) begin
           report_error($sformatf("%s: %s reads 0x%08h, under mask 0x%08h expected 0x%08h to 0x%08h", name,
@@ -939,6 +1111,7 @@
     for (int n = 0; n < 4; n++) expect_register(ADDR_OFFSET0 + 8'(4 * n), 32'h0, what);
     for (int n = 0; n < 4; n++) expect_register(ADDR_LAG0 + 8'(4 * n), 32'h0, what);
     expect_register(ADDR_SEARCH, 32'h0, what);
+    for (int n = 0; n < 4; n++) expect_register(ADDR_PEAK0 + 8'(4 * n), 32'h0, what);
   endtask
 
   task automatic test_axil();
@@ -995,18 +1168,20 @@
     write_register(ADDR_LOOP, 32'h0000_0C08);
 
     // Unmapped and read-only addresses
-    for (int i = 0; i < 5; i++) begin
+    for (int i = 0; i < 7; i++) begin
       logic [7:0] address;
       logic [31:0] previous_value;
-      address = i == 0 ? ADDR_ID : i == 1 ? ADDR_STATUS : i == 2 ? ADDR_LAG0 : i == 3 ? ADDR_LAG0 + 8'd12 : ADDR_SEARCH;
+      address = i == 0 ? ADDR_ID : i == 1 ? ADDR_STATUS : i == 2 ? ADDR_LAG0 : i == 3 ? ADDR_LAG0 + 8'd12 :
+                i == 4 ? ADDR_SEARCH : i == 5 ? ADDR_PEAK0 : ADDR_PEAK0 + 8'd12;
       read_register(address, previous_value);
       axil_write(address, 32'h5A5A_A5A5, response);
       if (response !== RESP_SLVERR) report_error($sformatf("write to read-only %s answered %b", register_name(address), response));
       expect_register(address, previous_value, {"read-only ", register_name(address), " after write"});
     end
-    for (int i = 0; i < 4; i++) begin
+    for (int i = 0; i < 7; i++) begin
       logic [7:0] address;
-      address = i == 0 ? 8'h44 : i == 1 ? 8'h7C : i == 2 ? 8'hC0 : 8'hFC;
+      address = i == 0 ? 8'h44 : i == 1 ? 8'h48 : i == 2 ? 8'h4C : i == 3 ? 8'h60 : i == 4 ? 8'h7C : i == 5 ? 8'hC0 :
+                8'hFC;
       axil_write(address, 32'hFFFF_FFFF, response);
       if (response !== RESP_SLVERR) report_error($sformatf("write to unmapped 0x%02h answered %b", address, response));
       axil_read(address, data, read_response);
@@ -1044,7 +1219,7 @@
     if (data !== 32'h0000_0809) report_error($sformatf("read with RREADY held low gave 0x%08h", data));
     axil_write(ADDR_ID, 32'h0, response, 4'hF, 2, 0, 7);
     if (response !== RESP_SLVERR) report_error("SLVERR with BREADY held low lost");
-    axil_read(8'h50, data, read_response, 0, 7);
+    axil_read(8'h60, data, read_response, 0, 7);
     if (read_response !== RESP_SLVERR) report_error("SLVERR with RREADY held low lost");
 
     // Acquisition, and ACQUIRE during one
@@ -1101,6 +1276,21 @@
     $display("register file and offsets answered on scan_clk");
   endtask
 
+  // A write to PEAKN answers SLVERR and leaves the peak and its lag as they were
+  task automatic check_peaks_read_only(input string what);
+    logic [31:0] peak;
+    logic [31:0] lag;
+    logic [1:0] response;
+    for (int n = 0; n < 4; n++) begin
+      read_register(ADDR_PEAK0 + 8'(4 * n), peak);
+      read_register(ADDR_LAG0 + 8'(4 * n), lag);
+      axil_write(ADDR_PEAK0 + 8'(4 * n), ~peak, response);
+      if (response !== RESP_SLVERR) report_error($sformatf("%s: write to PEAK%0d answered %b", what, n, response));
+      expect_register(ADDR_PEAK0 + 8'(4 * n), peak, {what, ": PEAK after a write"});
+      expect_register(ADDR_LAG0 + 8'(4 * n), lag, {what, ": LAG after a write to PEAK"});
+    end
+  endtask
+
   task automatic check_reset_values_after_errors();
     expect_register(ADDR_ID, ID_VALUE, "ID after errors");
     expect_register(ADDR_STATUS, 32'h0, "STATUS after errors");
@@ -1181,6 +1371,42 @@
     wait_cycles(8);
   endtask
 
+  // An acquisition on the traffic gives the next reset peaks and lags to clear. It moves the offsets by the lags,
+  // so the output goes unchecked until they are written back.
+  task automatic acquire_before_reset(input string what);
+    int delay [4] = model_delay;
+    logic [31:0] data;
+    string line = "";
+    bit peak_loaded = 1'b0;
+    bit lag_loaded = 1'b0;
+    set_model(CHECK_OFF, delay, delay, 1'b0);
+    write_register(ADDR_TRACK, 32'h0000_0001);
+    poll_register(ADDR_STATUS, 32'h0000_0001, 32'h0000_0001, 40, {what, ": acquisition running"});
+    poll_register(ADDR_STATUS, 32'h0000_0001, 32'h0000_0000, 400, {what, ": acquisition ended"});
+    for (int n = 0; n < 4; n++) begin
+      read_register(ADDR_PEAK0 + 8'(4 * n), data);
+      if (data != 0) peak_loaded = 1'b1;
+      line = {line, $sformatf(" PEAK%0d %0d", n, $signed(data))};
+      read_register(ADDR_LAG0 + 8'(4 * n), data);
+      if (data != 0) lag_loaded = 1'b1;
+      line = {line, $sformatf(" LAG%0d %0d", n, $signed(data[5:0]))};
+    end
+    $display("%s: before the reset%s", what, line);
+    if (!peak_loaded) report_error($sformatf("%s: every PEAKN reads 0 after the acquisition", what));
+    if (!lag_loaded) report_error($sformatf("%s: every LAGN reads 0 after the acquisition", what));
+    for (int n = 0; n < 4; n++) write_offset(n, delay[n]);
+    for (int n = 0; n < 4; n++) wait_offset(n, delay[n]);
+    wait_cycles(16);
+    set_model(CHECK_STRICT, delay, delay, 1'b0);
+  endtask
+
+  task automatic expect_tracker_cleared(input string what);
+    for (int n = 0; n < 4; n++) begin
+      expect_register(ADDR_LAG0 + 8'(4 * n), 32'h0, {what, ": LAG after reset"});
+      expect_register(ADDR_PEAK0 + 8'(4 * n), 32'h0, {what, ": PEAK after reset"});
+    end
+  endtask
+
   // Reset pulse at a random point of the cycle, then an access in the first aclk cycle after it
   task automatic pulse_reset(input bit core, input bit control, input string what);
     #($urandom_range(0, 14000) / 1000.0);
@@ -1206,6 +1432,7 @@
     longint restart;
     set_model(CHECK_LOOSE, reset_delay, no_delay, 1'b1);
     pulse_reset(1'b1, 1'b0, what);
+    expect_tracker_cleared(what);
     wait_source(2'b01, {what, ": clk_core restart"});
     expect_register(ADDR_MODE, MODE_A_RUNNING, {what, ": MODE back to func_a"});
     for (int n = 0; n < 4; n++) wait_offset(n, reset_delay[n]);
@@ -1216,18 +1443,21 @@
     wait (cycle >= restart + 8 + reset_delay[0] / 16 + FIXED_LATENCY);
     set_model(CHECK_STRICT, reset_delay, reset_delay, 1'b0);
     wait_cycles(48);
+    expect_tracker_cleared(what);
     $display("%s: stream refilled at %0d slots, %0d output words checked so far", what, reset_delay[0], checked_words);
   endtask
 
   task automatic reset_control_alone(input string what, input logic [31:0] mode_expected);
     set_model(CHECK_LOOSE, reset_delay, no_delay, 1'b0);
     pulse_reset(1'b0, 1'b1, what);
+    expect_tracker_cleared(what);
     expect_register(ADDR_MODE, mode_expected, {what, ": MODE kept"});
     expect_register(ADDR_GAIN, 32'h1010_1010, {what, ": GAIN reset"});
     for (int n = 0; n < 4; n++) wait_offset(n, 0);
     wait_cycles(16);
     set_model(CHECK_STRICT, no_delay, no_delay, 1'b0);
     wait_cycles(48);
+    expect_tracker_cleared(what);
     $display("%s: stream kept flowing, offsets back to 0", what);
   endtask
 
@@ -1317,7 +1547,9 @@
     set_offsets(reset_delay);
     wait_cycles(reset_delay[0] / 16 + 40);
 
-    // Writes that must be refused, so that rst_n alone brings back the offsets last written
+    // Writes that must be refused, so that rst_n alone brings back the offsets last written. They come after the
+    // acquisition, whose offset writes would hide a refused write that had landed.
+    acquire_before_reset("rst_n alone in func_a");
     for (int i = 0; i < 4; i++) begin
       logic [1:0] response;
       logic [7:0] address = i == 0 ? ADDR_ID : i == 1 ? 8'h44 : i == 2 ? 8'h48 : ADDR_STATUS;
@@ -1329,6 +1561,7 @@
     reset_core_alone("rst_n alone in func_a");
 
     // aresetn alone, func_a
+    acquire_before_reset("aresetn alone in func_a");
     reset_control_alone("aresetn alone in func_a", MODE_A_RUNNING);
     set_offsets(reset_delay);
     wait_cycles(reset_delay[0] / 16 + 16);
@@ -1336,16 +1569,20 @@
     // aresetn alone, func_b
     quiet_switch(1'b1);
     wait_cycles(reset_delay[0] / 16 + 16);
+    acquire_before_reset("aresetn alone in func_b");
     reset_control_alone("aresetn alone in func_b", MODE_B_RUNNING);
     set_offsets(reset_delay);
     wait_cycles(reset_delay[0] / 16 + 16);
 
     // rst_n alone, func_b, which returns to func_a
+    acquire_before_reset("rst_n alone in func_b");
     reset_core_alone("rst_n alone in func_b");
 
     // Both together
+    acquire_before_reset("rst_n and aresetn together");
     set_model(CHECK_LOOSE, reset_delay, no_delay, 1'b1);
     pulse_reset(1'b1, 1'b1, "rst_n and aresetn together");
+    expect_tracker_cleared("rst_n and aresetn together");
     wait_source(2'b01, "both resets: clk_core restart");
     for (int n = 0; n < 4; n++) wait_offset(n, 0);
     expect_register(ADDR_GAIN, 32'h1010_1010, "both resets: GAIN");
@@ -1438,6 +1675,509 @@
   // Template and loop limits
   string limit_cases [$] = '{"balance_k0", "integrator_limit"};
 
+  // Release 1.1 cases for PEAKN and LAGN
+  // The stream repeats one 64-slot symbol on every aperture, aperture n late by review_shift[n] slots, at k = 0 and
+  // n = 0 with hist_shift and template_shift at 0, so the bench can work out every coarse result from the pattern. The symbol is a
+  // triangle with a little noise, and aperture 1 is half a symbol late, so its largest result so far rises in many
+  // steps from lag 0 to lag 32.
+  localparam logic [31:0] REVIEW_ID = 32'h4C42_0101;
+  localparam logic [7:0] REVIEW_PEAK0 = 8'h50;
+  localparam int REVIEW_OFFSET = 2048;
+
+  int review_gain [4] = '{16, 24, 16, 12};
+  int review_shift [4] = '{0, 32, 7, 12};
+  bit [3:0] review_blocked = '0;
+  int review_corr_shift = 0;
+  logic [3:0] review_pattern [64];
+  bit review_stop = 1'b0;
+  bit review_running = 1'b0;
+  bit review_idle = 1'b0;
+
+  // Loop bounds are variables so that the loops around accesses are not unrolled
+  int review_apertures = 4;
+  int review_bins = 64;
+  int review_slots = 16;
+  int review_phases = 8;
+  int review_kinds = 2;
+  int review_rounds = 24;
+  int review_checks = 6;
+  int review_limit = 600;
+
+  int review_lag [4];
+  int review_peak [4];
+  int review_table_peak [64];
+  int review_table_lag [64];
+  int review_steps = 0;
+
+  function automatic void review_make_pattern();
+    int unsigned state = 32'h2545_F491;
+    for (int i = 0; i < review_bins; i++) begin
+      int level = 15 * (i < 32 ? 32 - i : i - 32) / 32;
+      state = state * 32'd1103515245 + 32'd12345;
+      level += int'((state >> 16) & 1);
+      review_pattern[i] = 4'(level > 15 ? 15 : level);
+    end
+  endfunction
+
+  function automatic int review_soft(int aperture, int phase);
+    int count;
+    if (review_blocked[aperture]) return 0;
+    count = int'(review_pattern[(phase - review_shift[aperture] + 64) % 64]);
+    count = (review_gain[aperture] * 8 * count) >> 4;
+    return count > 255 ? 255 : count;
+  endfunction
+
+  // Every lag of every channel against the reference's template, and channel 1's largest result so far in lag order
+  function automatic void review_compute(int reference);
+    int template_bin [64];
+    int results [64];
+    int ties [4];
+    int sum = 0;
+    int mean;
+    for (int i = 0; i < review_bins; i++) begin
+      template_bin[i] = review_soft(reference, i);
+      sum += template_bin[i];
+    end
+    mean = sum >>> 6;
+    for (int i = 0; i < review_bins; i++) template_bin[i] -= mean;
+    review_steps = 0;
+    for (int n = 0; n < review_apertures; n++) begin
+      for (int l = 0; l < review_bins; l++) begin
+        int result = 0;
+        for (int i = 0; i < review_bins; i++) result += review_soft(n, i) * template_bin[(i + l) % 64];
+        result = result >>> review_corr_shift;
+        results[l] = result;
+        if (l == 0 || result > review_peak[n]) begin
+          review_peak[n] = result;
+          review_lag[n] = l;
+          if (n == 1) begin
+            review_table_peak[review_steps] = result;
+            review_table_lag[review_steps] = l;
+            review_steps++;
+          end
+        end
+      end
+      ties[n] = 0;
+      for (int l = 0; l < review_bins; l++) if (results[l] == review_peak[n]) ties[n]++;
+    end
+    $display("expected lags %0d %0d %0d %0d, peaks %0d %0d %0d %0d, %0d steps of the largest result in channel 1, %0d %0d %0d %0d lags at the peak",
+             review_lag[0], review_lag[1], review_lag[2], review_lag[3], review_peak[0], review_peak[1], review_peak[2],
+             review_peak[3], review_steps, ties[0], ties[1], ties[2], ties[3]);
+  endfunction
+
+  // Position of a PEAK1 value among the largest results so far, -1 for the cleared pair and -2 for none
+  function automatic int review_index(logic [31:0] value);
+    if (value == 32'h0) return -1;
+    for (int i = 0; i < review_steps; i++) if (value == 32'(review_table_peak[i])) return i;
+    return -2;
+  endfunction
+
+  function automatic bit review_lag_between(logic [31:0] value, int low, int high);
+    for (int i = low; i <= high; i++) begin
+      if (value == 32'(i < 0 ? 0 : review_table_lag[i])) return 1'b1;
+    end
+    return 1'b0;
+  endfunction
+
+  // Stream
+  task automatic review_stream();
+    logic [161:0] seen;
+    logic [263:0] word;
+    int phase_word = 0;
+    review_running = 1'b1;
+    while (!review_stop) begin
+      word = '0;
+      if (!review_idle) begin
+        for (int n = 0; n < review_apertures; n++) begin
+          for (int s = 0; s < review_slots; s++) begin
+            if (!review_blocked[n]) word[66*n + 4*s +: 4] = review_pattern[(16 * phase_word + s - review_shift[n] + 64) % 64];
+          end
+          word[66*n + 64] = 1'b1;
+          word[66*n + 65] = phase_word == 0;
+        end
+      end
+      step(word, seen);
+      phase_word = (phase_word + 1) % 4;
+    end
+    review_running = 1'b0;
+  endtask
+
+  // Settings are written while the streams are idle
+  task automatic review_configure(int reference);
+    write_register(ADDR_FOLD, 32'h0);
+    write_register(ADDR_CORR, 32'(review_corr_shift));
+    write_register(ADDR_GAIN, {8'(review_gain[3]), 8'(review_gain[2]), 8'(review_gain[1]), 8'(review_gain[0])});
+    write_register(ADDR_LOOP, 32'h0000_0C08 | (32'(reference) << 16));
+  endtask
+
+  task automatic review_start();
+    stream_in = '0;
+    power_on();
+    set_model(CHECK_OFF, no_delay, no_delay, 1'b0);
+    review_make_pattern();
+    review_blocked = '0;
+    review_corr_shift = 0;
+    review_configure(0);
+    review_stop = 1'b0;
+    review_idle = 1'b0;
+    fork
+      review_stream();
+    join_none
+    wait (review_running);
+  endtask
+
+  task automatic review_end();
+    review_stop = 1'b1;
+    wait (!review_running);
+    review_stop = 1'b0;
+  endtask
+
+  // Offsets back to mid-range, and only pattern words in the delay line before the ACQUIRE
+  task automatic review_prepare();
+    for (int n = 0; n < review_apertures; n++) write_offset(n, REVIEW_OFFSET);
+    for (int n = 0; n < review_apertures; n++) wait_offset(n, REVIEW_OFFSET);
+    wait_cycles(REVIEW_OFFSET / 16 + 32);
+  endtask
+
+  task automatic review_acquire_start(input bit track, input string what);
+    review_prepare();
+    write_register(ADDR_TRACK, track ? 32'h3 : 32'h1);
+    poll_register(ADDR_STATUS, 32'h1, 32'h1, 40, {what, ": acquisition started"});
+  endtask
+
+  task automatic review_acquire(input bit track, input string what);
+    review_acquire_start(track, what);
+    poll_register(ADDR_STATUS, 32'h1, 32'h0, 600, {what, ": acquisition ended"});
+  endtask
+
+  task automatic review_check_pairs(input string what);
+    for (int n = 0; n < review_apertures; n++) begin
+      expect_register(ADDR_LAG0 + 8'(4 * n), 32'(review_lag[n]), {what, ": LAG"});
+      expect_register(REVIEW_PEAK0 + 8'(4 * n), 32'(review_peak[n]), {what, ": PEAK"});
+    end
+  endtask
+
+  task automatic review_expect_cleared(input string what);
+    for (int n = 0; n < review_apertures; n++) begin
+      expect_register(ADDR_LAG0 + 8'(4 * n), 32'h0, {what, ": LAG cleared"});
+      expect_register(REVIEW_PEAK0 + 8'(4 * n), 32'h0, {what, ": PEAK cleared"});
+    end
+  endtask
+
+  // ACQUIRE from a cleared pair. STATUS is read at once, then PEAK1, LAG1 and PEAK1 are read until the search ends.
+  // A LAG1 read must be the lag of a result that lies between the two PEAK1 reads around it.
+  task automatic review_search_reads(input string what);
+    logic [31:0] status;
+    logic [31:0] first;
+    logic [31:0] lag_value;
+    logic [31:0] second;
+    realtime written;
+    int position = -1;
+    int first_index;
+    int second_index;
+    int idle_reads = 0;
+    int visited = 0;
+    review_prepare();
+    write_register(ADDR_TRACK, 32'h1);
+    written = $realtime;
+
+    // STATUS bit 0 must read 1 within 32 aclk cycles of the ACQUIRE response, and may read 0 before that.
+    read_register(ADDR_STATUS, status);
+    while (status[0] == 1'b0 && idle_reads < 40) begin
+      idle_reads++;
+      read_register(ADDR_STATUS, status);
+    end
+    $display("%s: STATUS bit 0 read 1 after %0d reads of 0, %0.1f ns after the ACQUIRE response", what, idle_reads,
+             $realtime - written);
+    if (status[0] == 1'b0 || $realtime - written > 32 * 14.5454) begin
+      report_error($sformatf("%s: STATUS bit 0 did not read 1 within 32 aclk cycles of the ACQUIRE response", what));
+    end
+
+    // Largest result so far
+    for (int i = 0; i < review_limit && status[0] == 1'b1; i++) begin
+      read_register(REVIEW_PEAK0 + 8'd4, first);
+      read_register(ADDR_LAG0 + 8'd4, lag_value);
+      read_register(REVIEW_PEAK0 + 8'd4, second);
+      read_register(ADDR_STATUS, status);
+      first_index = review_index(first);
+      second_index = review_index(second);
+      if (first_index < -1 || second_index < -1) begin
+        report_error($sformatf("%s: PEAK1 read 0x%08h then 0x%08h, and one is neither 0 nor a largest result so far", what,
+                               first, second));
+      end else if (first_index < position || second_index < first_index) begin
+        report_error($sformatf("%s: PEAK1 went back from step %0d to %0d and %0d", what, position, first_index,
+                               second_index));
+      end else if (!review_lag_between(lag_value, first_index, second_index)) begin
+        report_error($sformatf("%s: LAG1 read %0d between PEAK1 steps %0d and %0d, which have other lags", what,
+                               lag_value, first_index, second_index));
+      end
+      if (second_index > position) visited++;
+      if (second_index >= -1) position = second_index;
+    end
+    read_register(REVIEW_PEAK0 + 8'd4, second);
+    read_register(ADDR_LAG0 + 8'd4, lag_value);
+    if (review_index(second) != review_steps - 1 || lag_value != 32'(review_lag[1])) begin
+      report_error($sformatf("%s: after the search PEAK1 reads 0x%08h and LAG1 %0d", what, second, lag_value));
+    end
+    $display("%s: PEAK1 moved %0d times while read, over %0d steps of the largest result", what, visited, review_steps);
+  endtask
+
+  // Acquire run: the example of the specification, then a blocked aperture, then a blocked reference
+  task automatic review_acquire_cases();
+    logic [31:0] peak [4];
+    watchdog_ns = $time + 300_000;
+    review_start();
+    review_compute(0);
+    review_search_reads("search reads");
+    review_check_pairs("gains 16 24 16 12");
+    for (int n = 0; n < review_apertures; n++) read_register(REVIEW_PEAK0 + 8'(4 * n), peak[n]);
+    if (2 * peak[1] != 3 * peak[0] || peak[2] != peak[0] || 4 * peak[3] != 3 * peak[0] || $signed(peak[0]) <= 0) begin
+      report_error($sformatf("gains 16 24 16 12: PEAK0 to PEAK3 read %0d %0d %0d %0d", peak[0], peak[1], peak[2], peak[3]));
+    end
+    expect_register(ADDR_SEARCH, COARSE_CYCLES, "gains 16 24 16 12: SEARCH");
+
+    // A large corr_shift, where results near the peak tie and the lowest lag must win
+    review_corr_shift = 12;
+    review_idle = 1'b1;
+    wait_cycles(8);
+    review_configure(0);
+    review_idle = 1'b0;
+    review_compute(0);
+    review_acquire(1'b0, "corr_shift 12");
+    review_check_pairs("corr_shift 12");
+    review_corr_shift = 0;
+    review_idle = 1'b1;
+    wait_cycles(8);
+    review_configure(0);
+    review_idle = 1'b0;
+
+    // Blocked aperture 2
+    review_blocked = 4'b0100;
+    review_compute(0);
+    review_acquire(1'b0, "aperture 2 blocked");
+    review_check_pairs("aperture 2 blocked");
+
+    // Blocked reference: the template is zero, so all four peaks read 0, which tells software to change the reference.
+    review_blocked = 4'b0001;
+    review_compute(0);
+    review_acquire(1'b0, "reference blocked");
+    review_check_pairs("reference blocked");
+    for (int n = 0; n < review_apertures; n++) read_register(REVIEW_PEAK0 + 8'(4 * n), peak[n]);
+    if (peak[0] != 0 || peak[1] != 0 || peak[2] != 0 || peak[3] != 0) begin
+      report_error($sformatf("reference blocked: PEAK0 to PEAK3 read %0d %0d %0d %0d, not all 0",
+                             $signed(peak[0]), $signed(peak[1]), $signed(peak[2]), $signed(peak[3])));
+    end
+    review_blocked = '0;
+    review_end();
+  endtask
+
+  // Axil run: ID, the new addresses and the unmapped ones around them
+  task automatic review_address_cases();
+    logic [31:0] data;
+    logic [31:0] kept;
+    logic [1:0] response;
+    logic [7:0] unmapped [$] = '{8'h44, 8'h48, 8'h4C, 8'h60, 8'h64};
+    watchdog_ns = $time + 100_000;
+    review_start();
+    expect_register(ADDR_ID, REVIEW_ID, "release 1.1 ID");
+    for (int n = 0; n < review_apertures; n++) expect_register(REVIEW_PEAK0 + 8'(4 * n), 32'h0, "PEAK reset value");
+    for (int i = 0; i < unmapped.size(); i++) begin
+      axil_read(unmapped[i], data, response);
+      if (response !== RESP_SLVERR || data !== 32'h0) begin
+        report_error($sformatf("read of unmapped 0x%02h gave 0x%08h with %b", unmapped[i], data, response));
+      end
+      axil_write(unmapped[i], 32'hFFFF_FFFF, response);
+      if (response !== RESP_SLVERR) report_error($sformatf("write to unmapped 0x%02h answered %b", unmapped[i], response));
+    end
+    review_compute(0);
+    review_acquire(1'b0, "address map");
+    review_check_pairs("address map");
+    for (int n = 0; n < review_apertures; n++) begin
+      read_register(REVIEW_PEAK0 + 8'(4 * n), kept);
+      axil_write(REVIEW_PEAK0 + 8'(4 * n), ~kept, response);
+      if (response !== RESP_SLVERR) report_error($sformatf("write to PEAK%0d answered %b", n, response));
+      expect_register(REVIEW_PEAK0 + 8'(4 * n) + 8'(n), kept, "PEAK after a write, address bits 1:0 set");
+    end
+    expect_register(ADDR_SEARCH, COARSE_CYCLES, "SEARCH beside PEAK");
+    expect_register(ADDR_ID, REVIEW_ID, "ID after the PEAK writes");
+    review_end();
+  endtask
+
+  // Resets run: rst_n alone and aresetn alone after an acquisition, with the reset swept over about one round trip of
+  // the status handshake, then once in mid-search. The first access after each release is a PEAK1 read.
+  task automatic review_reset_pulse(input bit core, input real delay_ns, input string what);
+    logic [31:0] data;
+    logic [1:0] response;
+    #(delay_ns);
+    if (core) rst_n = 1'b0;
+    else aresetn = 1'b0;
+    #60;
+    if (core) begin
+      rst_n = 1'b1;
+      core_on_b = 1'b0;
+    end else begin
+      aresetn = 1'b1;
+    end
+    aclk_next();
+    axil_read(REVIEW_PEAK0 + 8'd4, data, response);
+    if (response !== RESP_OKAY || data !== 32'h0) begin
+      report_error($sformatf("%s: first read after release gave PEAK1 0x%08h with %b", what, data, response));
+    end
+    $display("%s: first read after release gave PEAK1 0x%08h with %b", what, data, response);
+    review_expect_cleared(what);
+    read_register(ADDR_STATUS, data);
+    if (data[1:0] !== 2'b00) report_error($sformatf("%s: STATUS 0x%08h after the reset", what, data));
+    if (core) begin
+      wait_source(2'b01, {what, ": clk_core restart"});
+    end else begin
+      review_idle = 1'b1;
+      wait_cycles(8);
+      review_configure(0);
+      review_idle = 1'b0;
+    end
+    expect_register(REVIEW_PEAK0 + 8'd4, 32'h0, {what, ": PEAK1 still cleared"});
+  endtask
+
+  task automatic review_reset_cases();
+    watchdog_ns = $time + 600_000;
+    repeat (8) aclk_next();
+    review_start();
+    review_compute(0);
+    for (int kind = 0; kind < review_kinds; kind++) begin
+      string name = kind == 0 ? "rst_n alone" : "aresetn alone";
+      for (int phase = 0; phase < review_phases; phase++) begin
+        string what = $sformatf("%s at %0.1f ns after the last read", name, 8.2 * phase);
+        review_acquire(1'b0, what);
+        review_check_pairs({what, ", before it"});
+        review_reset_pulse(kind == 0, 8.2 * phase + $urandom_range(0, 1000) / 1000.0, what);
+      end
+      review_acquire_start(1'b0, {name, " in mid-search"});
+      wait_cycles(300);
+      review_reset_pulse(kind == 0, $urandom_range(0, 14000) / 1000.0, {name, " in mid-search"});
+      review_acquire(1'b0, {name, ": acquisition after the search was cut"});
+      review_check_pairs({name, ": acquisition after the search was cut"});
+    end
+    review_end();
+  endtask
+
+  // Mode switch run: reads while clk_core is stopped, after an acquisition and in mid-search. MODE is polled until it
+  // shows neither source running, and PEAK1 and LAG1 are read at once after that.
+  task automatic review_switch_reads(input bit use_b, input bit settled, input string what);
+    logic [31:0] mode;
+    logic [31:0] lag_value;
+    logic [31:0] peak_value;
+    int polls = 0;
+    write_register(ADDR_MODE, {31'd0, use_b});
+    core_on_b = use_b;
+    read_register(ADDR_MODE, mode);
+    while (mode[9:8] != 2'b00 && polls < review_rounds) begin
+      polls++;
+      read_register(ADDR_MODE, mode);
+    end
+    read_register(REVIEW_PEAK0 + 8'd4, peak_value);
+    read_register(ADDR_LAG0 + 8'd4, lag_value);
+    if (mode[9:8] != 2'b00) report_error($sformatf("%s: MODE never showed the switch", what));
+    if (settled && (lag_value != 32'(review_lag[1]) || peak_value != 32'(review_peak[1]))) begin
+      report_error($sformatf("%s: LAG1 0x%08h PEAK1 0x%08h during the switch", what, lag_value, peak_value));
+    end
+    if (!settled && review_index(peak_value) < -1) begin
+      report_error($sformatf("%s: PEAK1 0x%08h during the switch is not a largest result so far", what, peak_value));
+    end
+    wait_source(use_b ? 2'b10 : 2'b01, what);
+    $display("%s: MODE read 0x%08h, then PEAK1 %0d and LAG1 %0d", what, mode, peak_value, lag_value);
+  endtask
+
+  task automatic review_mode_switch_cases();
+    watchdog_ns = $time + 200_000;
+    repeat (8) aclk_next();
+    review_start();
+    review_compute(0);
+    review_acquire(1'b0, "before a switch");
+    review_check_pairs("before a switch");
+    review_idle = 1'b1;
+    wait_cycles(FIXED_LATENCY + 8);
+    review_switch_reads(1'b1, 1'b1, "switch to clk_b after an acquisition");
+    review_check_pairs("after the switch to clk_b");
+    review_idle = 1'b0;
+
+    // The integration is copied and aperture 1 is halfway up its results before the streams go idle for the switch
+    review_acquire_start(1'b0, "switch in mid-search");
+    wait_cycles(300);
+    review_idle = 1'b1;
+    wait_cycles(4);
+    review_switch_reads(1'b0, 1'b0, "switch to clk_a in mid-search");
+    poll_register(ADDR_STATUS, 32'h1, 32'h0, 600, "switch in mid-search: acquisition ended");
+    review_check_pairs("switch in mid-search");
+    expect_register(ADDR_SEARCH, COARSE_CYCLES, "switch in mid-search: SEARCH");
+    review_idle = 1'b0;
+    review_end();
+  endtask
+
+  // Tracking run: fine passes, ACQUIRE while tracking, TRACK cleared
+  // The loop may have moved the offsets by eighths of a slot, so the new acquisition's peaks are not worked out
+  // here. Its reads must show the old pair, then the new pair, and never the old again.
+  task automatic review_tracking_cases();
+    logic [31:0] data;
+    logic [31:0] lag_value;
+    logic [31:0] peak_value;
+    logic [31:0] lag_seen [$];
+    logic [31:0] peak_seen [$];
+    int updates;
+    bit fresh = 1'b0;
+    watchdog_ns = $time + 200_000;
+    review_start();
+    review_compute(0);
+    review_acquire(1'b1, "tracking");
+    poll_register(ADDR_STATUS, 32'h3, 32'h2, 40, "tracking after the acquisition");
+    read_register(ADDR_STATUS, data);
+    updates = int'(data[31:16]);
+    for (int i = 0; i < review_checks; i++) review_check_pairs("while tracking");
+    read_register(ADDR_STATUS, data);
+    $display("while tracking: %0d fine updates during the reads", int'(data[31:16]) - updates);
+    if (int'(data[31:16]) - updates < 2) report_error("while tracking: fewer than two fine updates during the reads");
+
+    // ACQUIRE while tracking
+    write_register(ADDR_TRACK, 32'h3);
+    poll_register(ADDR_STATUS, 32'h1, 32'h1, 40, "ACQUIRE while tracking");
+    data = 32'h1;
+    while (data[0] == 1'b1 && lag_seen.size() < review_limit) begin
+      read_register(ADDR_LAG0 + 8'd4, lag_value);
+      read_register(REVIEW_PEAK0 + 8'd4, peak_value);
+      read_register(ADDR_STATUS, data);
+      lag_seen.push_back(lag_value);
+      peak_seen.push_back(peak_value);
+    end
+    read_register(ADDR_LAG0 + 8'd4, lag_value);
+    read_register(REVIEW_PEAK0 + 8'd4, peak_value);
+    for (int i = 0; i < lag_seen.size(); i++) begin
+      bit old_lag = lag_seen[i] == 32'(review_lag[1]);
+      bit old_peak = peak_seen[i] == 32'(review_peak[1]);
+      bit new_lag = lag_seen[i] == lag_value;
+      bit new_peak = peak_seen[i] == peak_value;
+      if (!(old_lag && old_peak && !fresh || old_lag && new_peak && !fresh || new_lag && new_peak)) begin
+        report_error($sformatf("ACQUIRE while tracking: read %0d gave LAG1 %0d PEAK1 %0d, between (%0d, %0d) and (%0d, %0d)",
+                               i, lag_seen[i], peak_seen[i], review_lag[1], review_peak[1], lag_value, peak_value));
+      end
+      if (new_lag && new_peak) fresh = 1'b1;
+    end
+    $display("ACQUIRE while tracking: %0d reads, LAG1 %0d PEAK1 %0d before and LAG1 %0d PEAK1 %0d after", lag_seen.size(),
+             review_lag[1], review_peak[1], lag_value, peak_value);
+    if (!fresh) report_error("ACQUIRE while tracking: no read showed the new pair");
+    expect_register(REVIEW_PEAK0, 32'(review_peak[0]), "ACQUIRE while tracking: reference PEAK0");
+    for (int n = 0; n < review_apertures; n++) begin
+      expect_register(ADDR_LAG0 + 8'(4 * n), 32'h0, "ACQUIRE while tracking: aligned apertures");
+      read_register(REVIEW_PEAK0 + 8'(4 * n), data);
+      review_peak[n] = int'(data);
+      review_lag[n] = 0;
+    end
+
+    // TRACK cleared
+    write_register(ADDR_TRACK, 32'h0);
+    poll_register(ADDR_STATUS, 32'h3, 32'h0, 100, "TRACK cleared");
+    review_check_pairs("TRACK cleared");
+    review_end();
+  endtask
+
   initial begin
     $timeformat(-9, 3, " ns", 0);
     if (!$value$plusargs("test=%s", test_name)) test_name = "";
@@ -1454,23 +2194,31 @@
       end
       "histogram_limits", "acquire", "tracking": begin
         power_on();
-        run_case(test_name, 1'b0, 1'b1);
+        run_case(test_name, 1'b0, 1'b1, test_name == "tracking");
         print_tracker_registers();
         if (test_name == "acquire") expect_register(ADDR_SEARCH, COARSE_CYCLES, "coarse search length");
         if (more_cases.exists(test_name)) begin
           foreach (more_cases[test_name][i]) begin
             power_on();
-            run_case(more_cases[test_name][i], 1'b0, 1'b1);
+            run_case(more_cases[test_name][i], 1'b0, 1'b1, test_name == "tracking");
             print_tracker_registers();
           end
         end
+        if (test_name == "acquire") begin
+          power_on();
+          run_case("acquire_peaks", 1'b0, 1'b1);
+          print_tracker_registers();
+          check_peaks_read_only("acquire_peaks");
+        end
         if (test_name == "tracking") begin
           foreach (fine_cases[i]) begin
             power_on();
-            run_case(fine_cases[i], 1'b1, 1'b1);
+            run_case(fine_cases[i], 1'b1, 1'b1, 1'b1);
             print_tracker_registers();
           end
         end
+        if (test_name == "acquire") review_acquire_cases();
+        if (test_name == "tracking") review_tracking_cases();
       end
       "tracking_limits": begin
         power_on();
@@ -1485,14 +2233,17 @@
       "resets": begin
         watchdog_ns = 400_000;
         test_resets();
+        review_reset_cases();
       end
       "axil": begin
         watchdog_ns = 400_000;
+        review_address_cases();
         test_axil();
       end
       "mode_switch": begin
         watchdog_ns = 200_000;
         test_mode_switch();
+        review_mode_switch_cases();
       end
       default: report_error($sformatf("unknown test '%s'", test_name));
     endcase
--- a/scripts/gatesim/top_gates_tb.sv
+++ b/scripts/gatesim/top_gates_tb.sv
@@ -13,7 +13,7 @@
   localparam logic [7:0] ADDR_ID = 8'h00;
   localparam logic [7:0] ADDR_MODE = 8'h04;
   localparam logic [7:0] ADDR_GAIN = 8'h10;
-  localparam logic [31:0] ID_VALUE = 32'h4C42_0100;
+  localparam logic [31:0] ID_VALUE = 32'h4C42_0101;
 
   string test;
   int seed;
