diff -ru a/rtl/omu_feature.sv b/rtl/omu_feature.sv
--- a/rtl/omu_feature.sv
+++ b/rtl/omu_feature.sv
@@ -445,6 +445,8 @@
     logic signed [34:0] sum_xy;
     logic [318:0] base;
     logic         saturated;
+    logic [15:0]  y_first;                        // incoming ymin less the entry's, modulo 2^16
+    logic [15:0]  y_last;                         // the entry's ymax less the incoming one, modulo 2^16
 
     plain = stage_plain[7];
     base = stage7_base;
@@ -519,11 +521,15 @@
       new_entry[SUM_XY + 31:SUM_XY] = sum_xy[31:0];
     end
 
+    // Profile numbers wrap at 2^16, so the earlier and the later of two are told by the sign of their
+    // difference, as y' is, not by their values.
+    y_first = plain[127:112] - base[Y_MIN + 15:Y_MIN];
+    y_last = base[Y_MAX + 15:Y_MAX] - plain[143:128];
     if (stage_fresh[7]) begin
       new_entry[X_MAX + 10:Y_MIN] = plain[165:112];
     end else begin
-      new_entry[Y_MIN + 15:Y_MIN] = (plain[127:112] < base[Y_MIN + 15:Y_MIN]) ? plain[127:112] : base[Y_MIN + 15:Y_MIN];
-      new_entry[Y_MAX + 15:Y_MAX] = (plain[143:128] > base[Y_MAX + 15:Y_MAX]) ? plain[143:128] : base[Y_MAX + 15:Y_MAX];
+      new_entry[Y_MIN + 15:Y_MIN] = y_first[15] ? plain[127:112] : base[Y_MIN + 15:Y_MIN];
+      new_entry[Y_MAX + 15:Y_MAX] = y_last[15] ? plain[143:128] : base[Y_MAX + 15:Y_MAX];
       new_entry[X_MIN + 10:X_MIN] = (plain[154:144] < base[X_MIN + 10:X_MIN]) ? plain[154:144] : base[X_MIN + 10:X_MIN];
       new_entry[X_MAX + 10:X_MAX] = (plain[165:155] > base[X_MAX + 10:X_MAX]) ? plain[165:155] : base[X_MAX + 10:X_MAX];
     end
