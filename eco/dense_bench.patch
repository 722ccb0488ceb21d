diff -ru a/tb/omu_tb.sv b/tb/omu_tb.sv
--- a/tb/omu_tb.sv
+++ b/tb/omu_tb.sv
@@ -86,6 +86,7 @@
 
   task automatic finish_run(input bit watchdog);
     int errors = u_points.errors + u_records.errors + u_apb.errors + u_stimulus.errors;
+    int outnumbered = 0;
     if (watchdog) begin
       $display("ERROR watchdog: cycle %0d, stimulus done %0d, accesses %0d of %0d", cycle, u_stimulus.done,
                u_apb.performed, u_apb.op_count);
@@ -116,6 +117,30 @@
         $display("FIGURE profile_cycles %0d", u_points.profile_cycles_max);
       end
     end
+
+    // open objects against the labels on pt_label
+    // An object keeps a label of its own on pt_label in every profile of its span that had a point
+    // window (the label it holds when the profile ends), so the records that share such a profile
+    // cannot outnumber the distinct labels of its points.
+    foreach (u_records.span_first[i]) begin
+      automatic logic [15:0] profile = u_records.span_first[i];
+      forever begin
+        automatic int sharing = u_records.sharing(u_records.span_resets[i], profile);
+        automatic int labels = u_points.labels_in(u_records.span_resets[i], profile);
+        if (labels >= 0 && sharing > labels) begin
+          if (outnumbered < 5)
+            $display("ERROR records: %0d records hold profile %0d, whose points carried %0d distinct labels",
+                     sharing, profile, labels);
+          outnumbered++;
+          break;
+        end
+        if (profile == u_records.span_last[i]) break;
+        profile++;
+      end
+    end
+    errors += outnumbered;
+    $display("FIGURE open_objects %0d", u_records.open_objects());
+
     $display("run %s: %0d point windows, %0d record beats, %0d APB accesses, %0d cycles, %0d errors",
              test, u_points.windows_checked, u_records.accepted, u_apb.performed, cycle, errors);
     if (errors == 0) $display("BENCH PASS");
@@ -130,7 +155,7 @@
       $display("BENCH FAIL");
       $finish(0);
     end
-    $readmemh({"tests/cases/", test, "/info.hex"}, info);
+    $readmemh({"tests/cases/dense/", test, "/info.hex"}, info);
     limit = longint'(info[4]);
     wait (longint'(cycle) >= limit);
     while (!u_stimulus.done || !u_apb.done) begin
diff -ru a/tb/omu_tb_apb.sv b/tb/omu_tb_apb.sv
--- a/tb/omu_tb_apb.sv
+++ b/tb/omu_tb_apb.sv
@@ -34,8 +34,8 @@
     if (!$value$plusargs("test=%s", test)) test = "";
     for (int i = 0; i < 16; i++) info[i] = '0;
     if (test != "") begin
-      $readmemh({"tests/cases/", test, "/info.hex"}, info);
-      $readmemh({"tests/cases/", test, "/ops.hex"}, ops);
+      $readmemh({"tests/cases/dense/", test, "/info.hex"}, info);
+      $readmemh({"tests/cases/dense/", test, "/ops.hex"}, ops);
       op_count = int'(info[2]);
     end
   end
diff -ru a/tb/omu_tb_points.sv b/tb/omu_tb_points.sv
--- a/tb/omu_tb_points.sv
+++ b/tb/omu_tb_points.sv
@@ -30,6 +30,7 @@
   // window queue, filled from the pixel inputs
   longint window_t0      [0:MAX_WINDOWS-1];
   int     window_profile [0:MAX_WINDOWS-1];
+  longint window_key     [0:MAX_WINDOWS-1];
   int     window_head = 0;
   int     window_tail = 0;
 
@@ -48,14 +49,34 @@
   longint last_pt_sop = -1;
   longint profile_cycles_max = -1;
 
+  // labels by profile
+  // The design numbers its profiles by pix_sop from 0 after each core reset, so the distinct nonzero
+  // labels of each point window are kept under the core resets before it and that number. A profile
+  // without pix_sop shares the number of the one before, and a profile cut short before row 31 has
+  // no entry.
+  int          core_resets = 0;
+  logic [15:0] sop_count = 0;
+  bit [255:0]  labels_at [longint];
+
+  function automatic longint profile_key(int resets, logic [15:0] number);
+    return longint'(resets) << 16 | longint'(number);
+  endfunction
+
+  // -1 for a profile without a point window
+  function automatic int labels_in(int resets, logic [15:0] number);
+    longint key = profile_key(resets, number);
+    if (!labels_at.exists(key)) return -1;
+    return $countones(labels_at[key]);
+  endfunction
+
   initial begin
     string test;
     if (!$value$plusargs("test=%s", test)) test = "";
     for (int i = 0; i < MAX_PROFILES * 2048; i++) points[i] = '0;
     for (int i = 0; i < 16; i++) info[i] = '0;
     if (test != "") begin
-      $readmemh({"tests/cases/", test, "/info.hex"}, info);
-      $readmemh({"tests/cases/", test, "/points.hex"}, points);
+      $readmemh({"tests/cases/dense/", test, "/info.hex"}, info);
+      $readmemh({"tests/cases/dense/", test, "/points.hex"}, points);
       check_from = longint'(info[5]);
     end
   end
@@ -90,6 +111,8 @@
         reset_seen = 1;
         window_head = window_tail;
         latency_pending = 0;
+        core_resets++;
+        sop_count = 0;
       end
       beat = 0;
       row = 0;
@@ -103,11 +126,15 @@
           beat = 0;
           if (pix_sop && longint'(cycle) == dark_at) expect_dark(profile);
         end
+        if (pix_sop) sop_count++;
         if (row == 31 && beat == 0) begin
           if (window_tail - window_head >= MAX_WINDOWS) fail("window queue overflow");
           else begin
             window_t0[window_tail % MAX_WINDOWS] = longint'(cycle);
             window_profile[window_tail % MAX_WINDOWS] = profile;
+            window_key[window_tail % MAX_WINDOWS] = profile_key(core_resets, sop_count - 16'd1);
+            if (!labels_at.exists(window_key[window_tail % MAX_WINDOWS]))
+              labels_at[window_key[window_tail % MAX_WINDOWS]] = '0;
             window_tail++;
           end
           last_t0 = longint'(cycle);
@@ -150,6 +177,7 @@
       column = int'(now - window_t0[window_head % MAX_WINDOWS] - longint'(POINT_LATENCY));
       index = window_profile[window_head % MAX_WINDOWS] * 2048 + column;
     end
+    if (in_window && pt_valid && pt_label != 0) labels_at[window_key[window_head % MAX_WINDOWS]][pt_label] = 1'b1;
 
     if (now < check_from || tolerant) begin
     end else if (in_window) begin
diff -ru a/tb/omu_tb_records.sv b/tb/omu_tb_records.sv
--- a/tb/omu_tb_records.sv
+++ b/tb/omu_tb_records.sv
@@ -43,9 +43,9 @@
     rec_ready = 0;
     if (!$value$plusargs("test=%s", test)) test = "";
     if (test != "") begin
-      $readmemh({"tests/cases/", test, "/info.hex"}, info);
-      $readmemh({"tests/cases/", test, "/records.hex"}, records);
-      $readmemh({"tests/cases/", test, "/ready.hex"}, ready);
+      $readmemh({"tests/cases/dense/", test, "/info.hex"}, info);
+      $readmemh({"tests/cases/dense/", test, "/records.hex"}, records);
+      $readmemh({"tests/cases/dense/", test, "/ready.hex"}, ready);
       expected_beats = 6 * int'(info[1]);
       segments = int'(info[3]);
       check_from = longint'(info[5]);
@@ -72,9 +72,42 @@
     endcase
   endfunction
 
+  // OPEN OBJECTS
+  // Beat 0 of every record taken gives the first and last profile of its object. The profile count restarts
+  // at a core reset, so each span carries the number of core resets before it and is only compared with
+  // spans of the same number.
+  int          core_resets = 0;
+  int          span_resets [$];
+  logic [15:0] span_first [$];
+  logic [15:0] span_last [$];
+
+  // Records taken so far whose span holds the given profile.
+  function automatic int sharing(int resets, logic [15:0] profile);
+    int count = 0;
+    foreach (span_first[j]) begin
+      automatic logic [15:0] into = profile - span_first[j];
+      automatic logic [15:0] length = span_last[j] - span_first[j];
+      if (span_resets[j] == resets && into <= length) count++;
+    end
+    return count;
+  endfunction
+
+  // The count is highest at the first profile of some span.
+  function automatic int open_objects();
+    int most = 0;
+    foreach (span_first[i]) begin
+      automatic int count = sharing(span_resets[i], span_first[i]);
+      if (count > most) most = count;
+    end
+    return most;
+  endfunction
+
   bit reset_seen = 0;
   always @(posedge clk_core) begin
-    if (!rst_core_n && !reset_seen) reset_at = longint'(cycle);
+    if (!rst_core_n && !reset_seen) begin
+      reset_at = longint'(cycle);
+      core_resets++;
+    end
     reset_seen = !rst_core_n;
   end
 
@@ -105,6 +138,11 @@
                            number, records[6 * number][7:0], position, rec_last, rec_data,
                            position == 5, want));
         end
+        if (accepted % 6 == 0) begin
+          span_resets.push_back(core_resets);
+          span_first.push_back(rec_data[23:8]);
+          span_last.push_back(rec_data[39:24]);
+        end
         accepted++;
       end
     end
diff -ru a/tb/omu_tb_stimulus.sv b/tb/omu_tb_stimulus.sv
--- a/tb/omu_tb_stimulus.sv
+++ b/tb/omu_tb_stimulus.sv
@@ -41,7 +41,7 @@
   initial begin
     string test;
     if (!$value$plusargs("test=%s", test)) test = "";
-    folder = {"tests/cases/", test, "/"};
+    folder = {"tests/cases/dense/", test, "/"};
     for (int i = 0; i < MAX_PROFILES * 2048; i++) pixels[i] = '0;
     for (int i = 0; i < MAX_PROFILES * 8; i++) profiles[i] = '0;
     for (int i = 0; i < 16; i++) info[i] = '0;
