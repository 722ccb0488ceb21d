diff -ru a/rtl/omu.sv b/rtl/omu.sv
--- a/rtl/omu.sv
+++ b/rtl/omu.sv
@@ -1,6 +1,6 @@
 // Object measurement unit top level.
 module omu #(
-  parameter int OBJECT_CAPACITY = 128
+  parameter int OBJECT_CAPACITY = 192
 ) (
   // WEST
   input  logic        clk_core,
