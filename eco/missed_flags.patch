diff --git a/rtl/drive_staging.sv b/rtl/drive_staging.sv
index e6ead65..cdbe775 100644
--- a/rtl/drive_staging.sv
+++ b/rtl/drive_staging.sv
@@ -4,6 +4,8 @@
 // waits in a six-word buffer until the engines issue that cavity's slots.
 // A cavity 0 word in any other frame cycle relocks the counter, cancels a run
 // whose issue has not begun and zeroes the words a running run has not yet had.
+// A sticky flag per cavity tells that a run drove the cavity with zero because
+// its word was not taken.
 module drive_staging (
   input  logic        clk,
   input  logic        scan_en,
@@ -17,7 +19,8 @@ module drive_staging (
   output logic        issue_start,
   output logic [31:0] drive_iq,
   output logic        locked,
-  output logic        relock
+  output logic        relock,
+  output logic [5:0]  missed
 );
 
   localparam int CAVITIES = 6;
@@ -92,13 +95,16 @@ module drive_staging (
   for (genvar cavity = 0; cavity < CAVITIES; cavity++) begin : g_buffer
     logic        word_clk;
     logic        word_load;
+    logic        word_enable;
     logic [31:0] word;
+    logic        flag;
 
     assign word_load = scheduled & (frame_cycle == 4'(cavity));
+    assign word_enable = word_load | (abort & (frame_cycle < 4'(cavity)));
 
     clock_gate u_gate (
       .clk       (clk),
-      .enable    (word_load | (abort & (frame_cycle < 4'(cavity)))),
+      .enable    (word_enable),
       .scan_en   (scan_en),
       .gated_clk (word_clk)
     );
@@ -112,6 +118,17 @@ module drive_staging (
     end
 
     assign buffer[cavity] = word;
+
+    // Missed word: the entry takes an edge without its own word
+    always_ff @(posedge clk or negedge rst_n) begin
+      if (!rst_n) begin
+        flag <= 1'b0;
+      end else begin
+        flag <= run & (flag | (word_enable & ~(word_load & word_taken)));
+      end
+    end
+
+    assign missed[cavity] = flag;
   end
 
   // Issue sequence
diff --git a/rtl/passband_emulator.sv b/rtl/passband_emulator.sv
index 68f537c..970a95a 100644
--- a/rtl/passband_emulator.sv
+++ b/rtl/passband_emulator.sv
@@ -60,6 +60,7 @@ module passband_emulator #(
   logic [31:0]  drive_iq;
   logic         locked;
   logic         relock;
+  logic [5:0]   missed;
 
   // Loader ports of the wrappers
   logic         memory_write;
@@ -199,6 +200,7 @@ module passband_emulator #(
     .register_rdata   (register_rdata),
     .locked           (locked),
     .relock           (relock),
+    .missed           (missed),
     .run              (run),
     .set_select       (set_select),
     .line_step        (line_step),
@@ -221,7 +223,8 @@ module passband_emulator #(
     .issue_start    (issue_start),
     .drive_iq       (drive_iq),
     .locked         (locked),
-    .relock         (relock)
+    .relock         (relock),
+    .missed         (missed)
   );
 
   // Engine 0
diff --git a/rtl/register_file.sv b/rtl/register_file.sv
index de7b4d4..b649257 100644
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -9,6 +9,7 @@ module register_file (
   output logic [31:0]  register_rdata,
   input  logic         locked,
   input  logic         relock,
+  input  logic [5:0]   missed,
   output logic         run,
   output logic [3:0]   set_select,
   output logic [31:0]  line_step,
@@ -18,7 +19,7 @@ module register_file (
   output logic [191:0] res_gain
 );
 
-  localparam logic [31:0] IDENTITY = 32'h5045_0100;
+  localparam logic [31:0] IDENTITY = 32'h5045_0101;
   localparam int CAVITIES = 6;
   localparam int RESONANCES = 12;
 
@@ -86,7 +87,7 @@ module register_file (
     case (register_address)
       6'd0: register_rdata = IDENTITY;
       6'd1: register_rdata = {24'd0, set_select, 3'd0, run};
-      6'd2: register_rdata = {16'd0, relocks, 7'd0, locked};
+      6'd2: register_rdata = {10'd0, missed, relocks, 7'd0, locked};
       6'd3: register_rdata = line_step;
       default: register_rdata = '0;
     endcase
