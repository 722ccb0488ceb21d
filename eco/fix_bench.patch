diff -ru a/model/omu_model.py b/model/omu_model.py
--- a/model/omu_model.py
+++ b/model/omu_model.py
@@ -26,7 +26,7 @@
 # 1.0 rule for the first access after a reset only from two pclk cycles plus four clk_core cycles on. Cycle
 # counts are taken at 800 MHz, which needs the most clk_core cycles for a pclk time.
 CONTRACTS = ('1.0', 'fixed')
-RESET_CONTRACT = '1.0'
+RESET_CONTRACT = 'fixed'
 RESET_GAP_MIN = 48
 RESET_FOURTH_EDGE_MIN = 20
 
diff -ru a/tests/cases/reset_core/info.hex b/tests/cases/reset_core/info.hex
--- a/tests/cases/reset_core/info.hex
+++ b/tests/cases/reset_core/info.hex
@@ -10,5 +10,5 @@
 0000000000000000
 0000000000000001
 0000000000000019
-0000000000000000
+0000000000000001
 0000004003ff0008
