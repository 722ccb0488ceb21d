diff -ru a/rtl/omu_apb.sv b/rtl/omu_apb.sv
--- a/rtl/omu_apb.sv
+++ b/rtl/omu_apb.sv
@@ -177,6 +177,7 @@
     .acknowledge        (acknowledge),
     .busy               (busy),
     .offline            (offline),
+    .offline_seen       (offline_seen),
     .response_data      (response_data),
     .cal_cmd_valid      (cal_cmd_valid),
     .cal_cmd_op         (cal_cmd_op),
diff -ru a/rtl/omu_apb_core.sv b/rtl/omu_apb_core.sv
--- a/rtl/omu_apb_core.sv
+++ b/rtl/omu_apb_core.sv
@@ -12,6 +12,7 @@
   output logic        acknowledge,
   output logic        busy,
   output logic        offline,
+  input  logic        offline_seen,   // asynchronous level, offline as pclk sees it
   output logic [31:0] response_data,
 
   // CALIBRATION TABLE PORT
@@ -138,14 +139,25 @@
   end
 
   // OFFLINE LEVEL
-  // Raised by reset and held while a request from before the reset is still
-  // up. The pclk side then ends that access with an error and drops the
-  // request, so a reset shorter than a pclk cycle still reaches it.
+  // Raised by reset and held until the pclk side shows that it has seen it,
+  // and while a request is up. A short offline pulse that pclk caught late
+  // could otherwise end with an error an access that the core had already
+  // taken after the pulse. pclk can raise a request at the edge at which it
+  // first sees offline, so the acknowledgement takes one stage more than the
+  // request, to reach the core no earlier.
+  logic offline_acknowledged;
+
+  omu_sync #(.WIDTH(1), .STAGES(3)) offline_sync (
+    .clk (clk),
+    .d   (offline_seen),
+    .q   (offline_acknowledged)
+  );
+
   always_ff @(posedge clk) begin
     if (reset)
       offline <= 1'b1;
     else
-      offline <= offline && request_seen;
+      offline <= offline && (request_seen || !offline_acknowledged);
   end
 
   // REGISTER BANK
diff -ru a/rtl/omu_sync.sv b/rtl/omu_sync.sv
--- a/rtl/omu_sync.sv
+++ b/rtl/omu_sync.sv
@@ -1,6 +1,7 @@
-// Two-flop synchronizer for levels that cross into the clk domain.
+// Synchronizer of two or three flip-flops for levels that cross into the clk domain.
 module omu_sync #(
-  parameter int WIDTH = 1
+  parameter int WIDTH = 1,
+  parameter int STAGES = 2          // 2 or 3
 ) (
   input  logic             clk,
   input  logic [WIDTH-1:0] d,
@@ -15,6 +16,16 @@
     stage2 <= stage1;
   end
 
-  assign q = stage2;
+  if (STAGES == 3) begin : g_third
+    logic [WIDTH-1:0] stage3;
+
+    always_ff @(posedge clk) begin
+      stage3 <= stage2;
+    end
+
+    assign q = stage3;
+  end else begin : g_second
+    assign q = stage2;
+  end
 
 endmodule
