--- a/rtl/axil_regs.sv
+++ b/rtl/axil_regs.sv
@@ -47,6 +47,7 @@
   input  logic [15:0]                status_updates,
   input  logic [4*OFFSET_BITS-1:0]   status_offsets,
   input  logic [23:0]                status_lags,
+  input  logic [127:0]               status_peaks,
   input  logic [15:0]                status_search
 );
 
@@ -61,6 +62,9 @@
   localparam logic [5:0] ADDRESS_STATUS = 6'h07;
   localparam logic [5:0] ADDRESS_SEARCH = 6'h10;
 
+  // identifier and release 1.1
+  localparam logic [31:0] RELEASE_ID = 32'h4C42_0101;
+
   localparam logic [1:0] RESPONSE_OKAY = 2'b00;
   localparam logic [1:0] RESPONSE_SLVERR = 2'b10;
 
@@ -322,7 +326,7 @@
     read_mapped = 1'b1;
     read_value = '0;
     unique casez (read_address)
-      ADDRESS_ID: read_value = BLOCK_ID;
+      ADDRESS_ID: read_value = RELEASE_ID;
       ADDRESS_MODE: read_value = {22'd0, clock_source, 7'd0, mode};
       ADDRESS_FOLD: read_value = {16'd0, template_shift, hist_shift, fold_length, 1'b0, period_code};
       ADDRESS_CORR: read_value = {19'd0, disc_shift, 4'd0, corr_shift};
@@ -333,6 +337,7 @@
       6'b0010??: read_value = {17'd0, status_offsets[OFFSET_BITS*read_address[1:0] +: OFFSET_BITS]};
       6'b0011??: read_value = {26'd0, status_lags[6*read_address[1:0] +: 6]};
       ADDRESS_SEARCH: read_value = {16'd0, status_search};
+      6'b0101??: read_value = status_peaks[32*read_address[1:0] +: 32];
       default: read_mapped = 1'b0;
     endcase
   end
--- a/rtl/lamoille_bc.sv
+++ b/rtl/lamoille_bc.sv
@@ -89,14 +89,18 @@
   logic [1:0] reference;
   logic track_enable;
 
-  logic [STATUS_BITS-1:0] status_core;
-  logic [STATUS_BITS-1:0] status_aclk;
+  // Release 1.1 carries the four coarse peaks above the status word of release 1.0.
+  localparam int STATUS_WIDTH = STATUS_BITS + 128;
+
+  logic [STATUS_WIDTH-1:0] status_core;
+  logic [STATUS_WIDTH-1:0] status_aclk;
   logic [1:0] clock_source;
   logic status_busy;
   logic status_tracking;
   logic [3:0] status_sticky;
   logic [15:0] status_updates;
   logic [23:0] status_lags;
+  logic [127:0] status_peaks;
   logic [15:0] status_search;
 
   logic [511:0] soft_tdata;
@@ -223,6 +227,7 @@
     .status_updates (status_updates),
     .status_offsets (status_aclk[81:22]),
     .status_lags    (status_lags),
+    .status_peaks   (status_peaks),
     .status_search  (status_search)
   );
 
@@ -252,7 +257,9 @@
   assign {track_enable, reference, ki_shift, kp_shift, gain, disc_shift, corr_shift, template_shift, hist_shift,
           fold_length, period_code} = settings;
 
-  status_cdc u_status (
+  status_cdc #(
+    .WIDTH(STATUS_WIDTH)
+  ) u_status (
     .clk_core       (clk_core),
     .control_reset_n(control_reset_n),
     .status_core    (status_core),
@@ -265,6 +272,7 @@
     .clock_source   (clock_source)
   );
 
+  assign status_peaks = status_aclk[STATUS_WIDTH-1:STATUS_BITS];
   assign {status_search, status_lags} = status_aclk[STATUS_BITS-1:82];
   assign {status_updates, status_sticky, status_tracking, status_busy} = status_aclk[21:0];
 
@@ -344,6 +352,7 @@
     .status_sticky           (status_core[5:2]),
     .status_updates          (status_core[21:6]),
     .status_lags             (status_core[105:82]),
+    .status_peaks            (status_core[STATUS_WIDTH-1:STATUS_BITS]),
     .status_search           (status_core[121:106])
   );
 
--- a/rtl/status_cdc.sv
+++ b/rtl/status_cdc.sv
@@ -1,15 +1,17 @@
 // Tracker status from clk_core to aclk by a free-running toggle handshake, and the clk_core source state into aclk.
 module status_cdc
   import lamoille_pkg::*;
-(
+#(
+  parameter int WIDTH = STATUS_BITS
+) (
   input  logic                   clk_core,
   input  logic                   control_reset_n,
-  input  logic [STATUS_BITS-1:0] status_core,
+  input  logic [WIDTH-1:0]       status_core,
 
   input  logic                   aclk,
   input  logic                   aclk_reset_n,
   input  logic                   rst_aclk_n,
-  output logic [STATUS_BITS-1:0] status_aclk,
+  output logic [WIDTH-1:0]       status_aclk,
 
   input  logic                   running_a,
   input  logic                   running_b,
@@ -19,7 +21,7 @@
   logic request;
   logic acknowledge_in_core;
   logic send;
-  logic [STATUS_BITS-1:0] held_status;
+  logic [WIDTH-1:0] held_status;
   logic request_in_aclk;
   logic acknowledge;
   logic capture;
--- a/rtl/tracker.sv
+++ b/rtl/tracker.sv
@@ -54,6 +54,7 @@
   output logic [3:0]                     status_sticky,
   output logic [15:0]                    status_updates,
   output logic [23:0]                    status_lags,
+  output logic [127:0]                   status_peaks,
   output logic [15:0]                    status_search
 );
 
@@ -395,10 +396,15 @@
     end
   end
 
-  always_ff @(posedge clk_core) begin
-    for (int n = 0; n < 4; n++) begin
-      if (peak_take[n]) begin
-        peak_value[n] <= result_data[32*n +: 32];
+  // The peaks are read back with the lags, so both clear on the same reset.
+  always_ff @(posedge clk_core or negedge control_reset_n) begin
+    if (!control_reset_n) begin
+      peak_value <= '0;
+    end else begin
+      for (int n = 0; n < 4; n++) begin
+        if (peak_take[n]) begin
+          peak_value[n] <= result_data[32*n +: 32];
+        end
       end
     end
   end
@@ -536,6 +542,7 @@
   assign status_sticky = sticky;
   assign status_updates = updates;
   assign status_lags = peak_lag;
+  assign status_peaks = peak_value;
   assign status_search = search_count;
 
   // rshift(x, s) is x >>> s plus bit s-1 of x, and that bit is kept apart to ride along as a carry-in
