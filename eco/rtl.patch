diff --git a/rtl/sra_config.sv b/rtl/sra_config.sv
index 59d5874..e31bfb6 100644
--- a/rtl/sra_config.sv
+++ b/rtl/sra_config.sv
@@ -38,7 +38,8 @@ module sra_config #(
   input  logic        draining,
   input  logic        packet_open,
   input  logic [31:0] epoch_count,
-  input  logic [5:0]  errors
+  input  logic [5:0]  errors,
+  input  logic [31:0] scan_progress
 );
 
   localparam logic [1:0] OKAY = 2'b00;
@@ -50,6 +51,7 @@ module sra_config #(
   localparam logic [5:0] EPOCH = 6'h03;
   localparam logic [5:0] ERRORS = 6'h04;
   localparam logic [5:0] CONFIG = 6'h05;
+  localparam logic [5:0] SCAN_PROGRESS = 6'h06;
 
   localparam logic [31:0] CONFIG_VALUE = {4'd0, 4'd4, 4'd6, 4'd4, 16'(INDICES)};
 
@@ -227,6 +229,7 @@ module sra_config #(
       EPOCH:     read_value = epoch_count;
       ERRORS:    read_value = {26'd0, errors};
       CONFIG:    read_value = CONFIG_VALUE;
+      SCAN_PROGRESS: read_value = core_reset_n ? scan_progress : '0;
       default:   read_mapped = 1'b0;
     endcase
   end
diff --git a/rtl/sra_scan.sv b/rtl/sra_scan.sv
index 229d42a..4a36de9 100644
--- a/rtl/sra_scan.sv
+++ b/rtl/sra_scan.sv
@@ -18,6 +18,7 @@ module sra_scan #(
   input  logic [3:0]                       slot_free,
   output logic [3:0]                       issue,
   output logic [3:0][INDEX_BITS-1:0]       index,
+  output logic [3:0][7:0]                  progress,
   input  logic [3:0][2:0]                  in_flight,
   input  logic [3:0]                       push,
   input  logic [3:0][63:0]                 push_data,
@@ -50,6 +51,7 @@ module sra_scan #(
                          && issued != (INDEX_BITS + 1)'(INDICES)
                          && reserved < 3'(DEPTH);
     assign index[pipe] = issued[INDEX_BITS-1:0];
+    assign progress[pipe] = 8'(issued);
 
     always_ff @(posedge clock) begin
       if (!reset_n || start) begin
diff --git a/rtl/sra_stage.sv b/rtl/sra_stage.sv
index e8539c2..3f5f6ef 100644
--- a/rtl/sra_stage.sv
+++ b/rtl/sra_stage.sv
@@ -118,6 +118,7 @@ module sra_stage #(
   logic        acknowledge;
   logic        refused;
   logic        scan_busy;
+  logic [31:0] scan_progress;
   logic        draining;
   logic        packet_open;
   logic [31:0] epoch_count;
@@ -158,7 +159,8 @@ module sra_stage #(
     .draining      (draining),
     .packet_open   (packet_open),
     .epoch_count   (epoch_count),
-    .errors        (errors)
+    .errors        (errors),
+    .scan_progress (scan_progress)
   );
 
   // Core control
@@ -213,6 +215,7 @@ module sra_stage #(
     .slot_free   (scan_slot_free),
     .issue       (scan_issue),
     .index       (scan_index),
+    .progress    (scan_progress),
     .in_flight   (scan_in_flight),
     .push        (scan_push),
     .push_data   (scan_data),
