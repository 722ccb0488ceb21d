diff -ru a/tb/omu_tb_apb.sv b/tb/omu_tb_apb.sv
--- a/tb/omu_tb_apb.sv
+++ b/tb/omu_tb_apb.sv
@@ -146,7 +146,7 @@
   // the fall placed at points spread over one pclk cycle, because only some phases let pclk catch the
   // core's short offline pulse. Each reset meets one write, and a read well after the reset shows whether
   // the write took effect.
-  localparam bit FIXED_CONTRACT = 1'b0;      // 1.0 core reset contract, or the fixed one
+  localparam bit FIXED_CONTRACT = 1'b1;      // 1.0 core reset contract, or the fixed one
   localparam realtime PIN_CLEARANCE = 0.05;  // rst_core_n changes this far from any clk_core edge
 
   int      sweep_errors_kept = 0;
