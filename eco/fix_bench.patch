diff -ru a/tb/omu_tb.sv b/tb/omu_tb.sv
--- a/tb/omu_tb.sv
+++ b/tb/omu_tb.sv
@@ -38,6 +38,7 @@
   logic        scan_en = 0;
   logic [7:0]  scan_in = '0;
   logic [7:0]  scan_out;
+  longint      dark_at;
 
   omu dut (
     .clk_core(clk_core), .rst_core_n(rst_core_n),
@@ -56,13 +57,13 @@
   assign rst_core_n = stimulus_reset_n && sweep_reset_n;
 
   omu_tb_stimulus u_stimulus (
-    .clk_core(clk_core), .cycle(cycle), .rst_core_n(stimulus_reset_n),
+    .clk_core(clk_core), .cycle(cycle), .dark_at(dark_at), .rst_core_n(stimulus_reset_n),
     .pix_valid(pix_valid), .pix_sop(pix_sop), .pix_sol(pix_sol), .pix_data(pix_data),
     .col_valid(col_valid), .col_sol(col_sol), .col_data(col_data)
   );
 
   omu_tb_points u_points (
-    .clk_core(clk_core), .cycle(cycle), .rst_core_n(rst_core_n),
+    .clk_core(clk_core), .cycle(cycle), .dark_at(dark_at), .rst_core_n(rst_core_n),
     .pix_valid(pix_valid), .pix_sop(pix_sop), .pix_sol(pix_sol),
     .pt_valid(pt_valid), .pt_sop(pt_sop), .pt_height(pt_height), .pt_label(pt_label), .pt_rgb(pt_rgb)
   );
@@ -74,6 +75,7 @@
 
   omu_tb_apb u_apb (
     .pclk(pclk), .cycle(cycle), .rst_core_n(rst_core_n), .sweep_reset_n(sweep_reset_n), .presetn(presetn),
+    .dark_at(dark_at), .window_t0(u_points.last_t0),
     .apb_psel(apb_psel), .apb_penable(apb_penable), .apb_pwrite(apb_pwrite), .apb_paddr(apb_paddr),
     .apb_pwdata(apb_pwdata), .apb_prdata(apb_prdata), .apb_pready(apb_pready), .apb_pslverr(apb_pslverr)
   );
@@ -83,7 +85,7 @@
   logic [63:0] info [0:15];
 
   task automatic finish_run(input bit watchdog);
-    int errors = u_points.errors + u_records.errors + u_apb.errors;
+    int errors = u_points.errors + u_records.errors + u_apb.errors + u_stimulus.errors;
     if (watchdog) begin
       $display("ERROR watchdog: cycle %0d, stimulus done %0d, accesses %0d of %0d", cycle, u_stimulus.done,
                u_apb.performed, u_apb.op_count);
@@ -133,7 +135,8 @@
     wait (longint'(cycle) >= limit);
     while (!u_stimulus.done || !u_apb.done) begin
       @(negedge clk_core);
-      if (longint'(cycle) > limit + 60000) finish_run(1);
+      // the APB unit's own profiles extend the run by the time that it plans for them
+      if (longint'(cycle) > limit + 60000 && longint'(cycle) > u_apb.planned_until) finish_run(1);
     end
     finish_run(0);
   end
diff -ru a/tb/omu_tb_apb.sv b/tb/omu_tb_apb.sv
--- a/tb/omu_tb_apb.sv
+++ b/tb/omu_tb_apb.sv
@@ -9,6 +9,8 @@
   input  logic        rst_core_n,
   output logic        sweep_reset_n,
   output logic        presetn,
+  output longint      dark_at,
+  input  longint      window_t0,
   output logic        apb_psel,
   output logic        apb_penable,
   output logic        apb_pwrite,
@@ -146,7 +148,7 @@
   // the fall placed at points spread over one pclk cycle, because only some phases let pclk catch the
   // core's short offline pulse. Each reset meets one write, and a read well after the reset shows whether
   // the write took effect.
-  localparam bit FIXED_CONTRACT = 1'b0;      // 1.0 core reset contract, or the fixed one
+  localparam bit FIXED_CONTRACT = 1'b1;      // 1.0 core reset contract, or the fixed one
   localparam realtime PIN_CLEARANCE = 0.05;  // rst_core_n changes this far from any clk_core edge
 
   int      sweep_errors_kept = 0;
@@ -332,6 +334,9 @@
   task automatic reset_sweep(int phases);
     automatic string contract_name = FIXED_CONTRACT ? "fixed" : "1.0";
     automatic int trial = 0;
+    // The sweep's length is set by pclk, not by clk_core, so the watchdog allows each of its writes up to 300 ns
+    // at any clk_core period. At 1 ns the 60,000 cycles after the stimulus end before the sweep does.
+    planned_until = longint'(cycle) + longint'(real'((phases + (phases + 1) / 2) * 12) * 300.0 / core_period);
     sweeping = 1;
     for (int run = 0; run < 2; run++) begin
       automatic realtime length = run == 0 ? 3.0 * core_period : 20.0 + 3.0 * core_period + 0.01;
@@ -368,6 +373,209 @@
     sweeping = 0;
   endtask
 
+  // CALIBRATION COMMAND AT A CORE RESET
+  // A write command waits for the point window of a dark profile, and rst_core_n falls so that clk_core
+  // edge 3 after the fall ends cycle t0 + 2059 + shift, the cycle in which the waiting entry is written.
+  // The command is dropped at shift -1 and written from shift 0 on. The profile starts where the first
+  // pclk edge after that cycle comes late, so that edge 3 precedes it at every shift and the acknowledge
+  // cannot reach pclk before the reset does. Each trial then reads the entry back.
+  localparam int TABLE_RELEASE = 2059;          // cycles after t0
+  localparam int ROW31 = 31 * 512;              // t0 after pix_sop, rows without gaps
+  localparam int CAL_SHIFTS [4] = '{-1, 0, 1, 3};
+  localparam int CAL_RESET_CYCLES = 4;
+  localparam int CAL_TRIAL_CYCLES = 20000;
+  localparam int CAL_FIRST_ENTRY = 1000;
+  localparam logic [11:0] CAL_INDEX = 12'h040;
+  localparam logic [11:0] CAL_WORD0 = 12'h044;
+  localparam logic [11:0] CAL_COMMAND = 12'h050;
+
+  int      cal_dropped = 0;
+  int      cal_written_at_release = 0;
+  int      cal_written_later = 0;
+  int      cal_errors = 0;
+  longint  planned_until = -1;
+  longint  cal_fall_cycle;
+  longint  cal_fell_in;
+  longint  cal_edge3_ends;
+  realtime cal_fell;
+  realtime cal_edge3;
+  realtime pclk_rise = 0;
+  event    cal_pulse;
+
+  initial dark_at = -1;
+
+  always @(posedge pclk) pclk_rise = $realtime;
+
+  // The pin falls at the falling clk_core edge of the planned cycle, so edge 1 ends that cycle.
+  always @(cal_pulse) begin
+    wait (longint'(cycle) >= cal_fall_cycle);
+    #(core_period / 2.0);
+    sweep_reset_n = 0;
+    cal_fell = $realtime;
+    cal_fell_in = longint'(cycle);
+    repeat (3) @(cycle);
+    cal_edge3 = $realtime;
+    cal_edge3_ends = longint'(cycle) - 1;
+    repeat (CAL_RESET_CYCLES - 3) @(cycle);
+    #(core_period / 2.0);
+    sweep_reset_n = 1;
+  end
+
+  // Only valid between clk_core edges, once core_edge has followed the last one.
+  function automatic realtime cycle_end(longint number);
+    return core_edge + real'(number + 1 - longint'(cycle)) * core_period;
+  endfunction
+
+  function automatic realtime next_pclk_rise(realtime moment);
+    return pclk_rise + 10.0 * ($floor((moment - pclk_rise) / 10.0) + 1.0);
+  endfunction
+
+  task automatic table_access(input int number, input bit write, input logic [11:0] address, input logic [31:0] data,
+                              input string what, output logic [31:0] read_data);
+    bit error;
+    longint finished;
+    int waited;
+    realtime setup_time;
+    access(number, write, address, data, 0, 0, 0, read_data, error, finished, waited, setup_time);
+    performed++;
+    if (error) fail($sformatf("%s: %s %03h ended with apb_pslverr", what, write ? "write" : "read", address));
+  endtask
+
+  task automatic calibration_trial(input int trial, input int shift);
+    automatic logic [10:0] entry = 11'(CAL_FIRST_ENTRY + trial);
+    automatic logic [31:0] kept [3] = '{32'h1357_0100 | trial, 32'h2468_0200 | trial, 32'h1100 | trial};
+    automatic logic [31:0] fresh [3] = '{32'h7531_0300 | trial, 32'h8642_0400 | trial, 32'h2300 | trial};
+    automatic int number = op_count + 1000 + 16 * trial;
+    automatic string what = $sformatf("calibration trial %0d, edge 3 at t0 + %0d", trial, TABLE_RELEASE + shift);
+    automatic realtime best_gap = -1.0;
+    automatic bit reached = 1;
+    automatic bit is_kept = 1;
+    automatic bit is_fresh = 1;
+    longint start, t0, finished;
+    realtime window_edge, release_edge, setup_time;
+    logic [31:0] read_data;
+    logic [31:0] readback [3];
+    bit error;
+    int waited;
+    string ending, entry_state;
+
+    // place the profile
+    @(cycle);
+    #(core_period / 4.0);
+    for (int offset = 0; offset < 8; offset++) begin
+      automatic longint candidate = longint'(cycle) + 200 + offset;
+      automatic realtime moment = cycle_end(candidate + ROW31 + TABLE_RELEASE);
+      automatic realtime gap = next_pclk_rise(moment) - moment;
+      if (gap < 10.0 - PIN_CLEARANCE && gap > best_gap) begin
+        best_gap = gap;
+        start = candidate;
+      end
+    end
+    t0 = start + ROW31;
+    window_edge = cycle_end(t0);
+    release_edge = cycle_end(t0 + TABLE_RELEASE);
+    dark_at = start;
+
+    // the entry before the trial, then the command's words
+    table_access(number, 1, CAL_INDEX, 32'(entry), what, read_data);
+    for (int k = 0; k < 3; k++) table_access(number + 1 + k, 1, CAL_WORD0 + 12'(4 * k), kept[k], what, read_data);
+    table_access(number + 4, 1, CAL_COMMAND, 1, what, read_data);
+    table_access(number + 5, 1, CAL_INDEX, 32'(entry), what, read_data);
+    for (int k = 0; k < 3; k++) table_access(number + 6 + k, 1, CAL_WORD0 + 12'(4 * k), fresh[k], what, read_data);
+    if (longint'(cycle) >= t0) begin
+      fail($sformatf("%s: the entry was set up at cycle %0d, after t0 %0d", what, cycle, t0));
+      reached = 0;
+    end
+
+    // the command, with the reset timed against the profile
+    while (longint'(cycle) < t0 + 1000) @(negedge pclk);
+    cal_fall_cycle = t0 + TABLE_RELEASE + shift - 2;
+    cal_fell = -1.0;
+    cal_edge3 = -1.0;
+    -> cal_pulse;
+    access(number + 9, 1, CAL_COMMAND, 1, 0, 0, 0, read_data, error, finished, waited, setup_time);
+    performed++;
+    while (sweep_reset_n !== 1'b1 || $realtime < cal_fell + 300.0) @(negedge pclk);
+
+    // the entry after the reset
+    table_access(number + 10, 1, CAL_INDEX, 32'(entry), what, read_data);
+    table_access(number + 11, 1, CAL_COMMAND, 2, what, read_data);
+    for (int k = 0; k < 3; k++) begin
+      table_access(number + 12 + k, 0, CAL_WORD0 + 12'(4 * k), 0, what, readback[k]);
+      if (k == 2) readback[k] &= 32'h3FFF;
+      if (readback[k] != kept[k]) is_kept = 0;
+      if (readback[k] != fresh[k]) is_fresh = 0;
+    end
+
+    // plan
+    if (window_t0 != t0) begin
+      fail($sformatf("%s: t0 at cycle %0d, planned %0d", what, window_t0, t0));
+      reached = 0;
+    end
+    if (setup_time + 5.0 < window_edge) begin
+      fail($sformatf("%s: command set up %0.2f ns before the point window began", what,
+                     window_edge - setup_time - 5.0));
+      reached = 0;
+    end
+    if (cal_fell < 0 || cal_fell_in != cal_fall_cycle) begin
+      fail($sformatf("%s: rst_core_n did not fall in cycle %0d", what, cal_fall_cycle));
+      reached = 0;
+    end else if (cal_edge3_ends != t0 + TABLE_RELEASE + shift) begin
+      fail($sformatf("%s: edge 3 ended cycle t0 + %0d", what, cal_edge3_ends - t0));
+      reached = 0;
+    end
+    if (finished >= 0 && finished < cal_fall_cycle) begin
+      fail($sformatf("%s: the command ended at cycle %0d, before rst_core_n fell", what, finished));
+      reached = 0;
+    end
+    if (shift >= 0 && next_pclk_rise(release_edge) < cal_edge3 + PIN_CLEARANCE) begin
+      fail($sformatf("%s: a pclk edge came %0.2f ns after the table release, before edge 3", what,
+                     next_pclk_rise(release_edge) - release_edge));
+      reached = 0;
+    end
+
+    // outcome
+    ending = error ? "apb_pslverr" : "normal";
+    entry_state = is_fresh ? "written" : is_kept ? "kept" : "neither";
+    $display("%s: next pclk edge %0.2f ns after the release and %0.2f ns after edge 3, command %s, entry %0d %s",
+             what, next_pclk_rise(release_edge) - release_edge, next_pclk_rise(release_edge) - cal_edge3, ending,
+             entry, entry_state);
+    if (error) cal_errors++;
+    if (reached && !error)
+      fail($sformatf("%s: the command ended normally, though its acknowledge could not reach pclk first", what));
+    if (shift < 0 && !is_kept)
+      fail($sformatf("%s: the dropped command left entry %0d at %08h %08h %04h, %08h %08h %04h before", what, entry,
+                     readback[0], readback[1], readback[2], kept[0], kept[1], kept[2]));
+    if (shift >= 0 && !is_fresh)
+      fail($sformatf("%s: entry %0d reads %08h %08h %04h, the command wrote %08h %08h %04h", what, entry,
+                     readback[0], readback[1], readback[2], fresh[0], fresh[1], fresh[2]));
+    if (reached) begin
+      if (shift < 0) cal_dropped++;
+      else if (shift == 0) cal_written_at_release++;
+      else cal_written_later++;
+    end
+  endtask
+
+  task automatic calibration_at_reset();
+    automatic int planned_dropped = 0;
+    automatic int planned_at_release = 0;
+    automatic int planned_later = 0;
+    planned_until = longint'(cycle) + longint'($size(CAL_SHIFTS)) * CAL_TRIAL_CYCLES;
+    foreach (CAL_SHIFTS[trial]) begin
+      if (CAL_SHIFTS[trial] < 0) planned_dropped++;
+      else if (CAL_SHIFTS[trial] == 0) planned_at_release++;
+      else planned_later++;
+      calibration_trial(trial, CAL_SHIFTS[trial]);
+    end
+    $display("calibration at core reset, clk_core %0.3f ns: %0d commands, %0d with edge 3 one edge before the table release, %0d at it, %0d after it; %0d ended with apb_pslverr",
+             core_period, $size(CAL_SHIFTS), cal_dropped, cal_written_at_release, cal_written_later, cal_errors);
+    if (cal_dropped != planned_dropped || cal_written_at_release != planned_at_release
+        || cal_written_later != planned_later)
+      fail($sformatf("calibration at core reset: %0d, %0d and %0d trials reached as planned, %0d, %0d and %0d planned",
+                     cal_dropped, cal_written_at_release, cal_written_later, planned_dropped, planned_at_release,
+                     planned_later));
+  endtask
+
   initial begin
     presetn = 0;
     idle_bus();
@@ -467,6 +675,7 @@
     if (info[10] != 0) begin
       while (longint'(cycle) < longint'(info[4])) @(negedge pclk);
       reset_sweep(int'(info[10]));
+      calibration_at_reset();
     end
     done = 1;
   end
diff -ru a/tb/omu_tb_points.sv b/tb/omu_tb_points.sv
--- a/tb/omu_tb_points.sv
+++ b/tb/omu_tb_points.sv
@@ -6,6 +6,7 @@
 ) (
   input logic        clk_core,
   input logic [63:0] cycle,
+  input longint      dark_at,
   input logic        rst_core_n,
   input logic        pix_valid,
   input logic        pix_sop,
@@ -51,6 +52,7 @@
     string test;
     if (!$value$plusargs("test=%s", test)) test = "";
     for (int i = 0; i < MAX_PROFILES * 2048; i++) points[i] = '0;
+    for (int i = 0; i < 16; i++) info[i] = '0;
     if (test != "") begin
       $readmemh({"tests/cases/", test, "/info.hex"}, info);
       $readmemh({"tests/cases/", test, "/points.hex"}, points);
@@ -63,6 +65,23 @@
     if (errors <= 30) $display("ERROR points cycle %0d: %s", cycle, what);
   endtask
 
+  // The dark profiles that the APB unit adds have no place in the model's files, so their points are
+  // filled in here.
+  task automatic expect_dark(int number);
+    if (number >= MAX_PROFILES) begin
+      fail($sformatf("dark profile %0d is beyond the %0d profiles that the checker holds", number, MAX_PROFILES));
+      return;
+    end
+    for (int column = 0; column < 2048; column++) points[number * 2048 + column] = 64'd1 << 55;
+  endtask
+
+  // The one-beat profiles that the stimulus drives ahead of the files' profile 0 reach no row 31, so they
+  // are counted below it.
+  initial begin
+    #0;
+    profile -= int'(info[12]);
+  end
+
   // INPUT SIDE, sampled where the design samples it
   always @(posedge clk_core) begin
     if (!rst_core_n) begin
@@ -82,6 +101,7 @@
           profile++;
           row = 0;
           beat = 0;
+          if (pix_sop && longint'(cycle) == dark_at) expect_dark(profile);
         end
         if (row == 31 && beat == 0) begin
           if (window_tail - window_head >= MAX_WINDOWS) fail("window queue overflow");
diff -ru a/tb/omu_tb_stimulus.sv b/tb/omu_tb_stimulus.sv
--- a/tb/omu_tb_stimulus.sv
+++ b/tb/omu_tb_stimulus.sv
@@ -5,6 +5,7 @@
 ) (
   input  logic        clk_core,
   input  logic [63:0] cycle,
+  input  longint      dark_at,       // pix_sop of a dark profile that the APB unit times, or -1
   output logic        rst_core_n,
   output logic        pix_valid,
   output logic        pix_sop,
@@ -34,6 +35,7 @@
   longint hold_until;
   longint core_reset_at = -1;
   bit     done = 0;
+  int     errors = 0;
 
   // LOAD
   initial begin
@@ -42,6 +44,7 @@
     folder = {"tests/cases/", test, "/"};
     for (int i = 0; i < MAX_PROFILES * 2048; i++) pixels[i] = '0;
     for (int i = 0; i < MAX_PROFILES * 8; i++) profiles[i] = '0;
+    for (int i = 0; i < 16; i++) info[i] = '0;
     if (test != "") begin
       $readmemh({folder, "info.hex"}, info);
       $readmemh({folder, "profiles.hex"}, profiles);
@@ -98,8 +101,10 @@
       pix_sol = 0;
       pix_data = '0;
     end
-    if (longint'(cycle) != target)
+    if (longint'(cycle) != target) begin
       $display("ERROR stimulus: cycle %0d driven at %0d", target, cycle);
+      errors++;
+    end
   endtask
 
   // PIXEL STREAM
@@ -113,6 +118,22 @@
     #0;
     hold_until = longint'(info[5]);
     next = longint'(info[7]);
+
+    // one-beat profiles
+    // A run may start with info[12] profiles of one beat each, one a cycle from cycle info[13] on, which
+    // the files do not hold; profile 0's gap then counts from the cycle after the last of them.
+    if (info[12] != 0) begin
+      next = longint'(info[13]);
+      for (longint k = 0; k < longint'(info[12]); k++) begin
+        goto_cycle(next);
+        pix_valid = 1;
+        pix_sop = 1;
+        pix_sol = 1;
+        pix_data = '0;
+        next += 1;
+      end
+    end
+
     for (int p = 0; p < profile_count; p++) begin
       automatic bit stop = 0;
       next += longint'(profiles[p * 8]);
@@ -167,6 +188,29 @@
     end
   end
 
+  // DARK PROFILE
+  // Every pixel is 0, so each point of its window has height 0 and label 0.
+  always @(dark_at) begin
+    if (dark_at >= 0) begin
+      automatic longint next = dark_at;
+      for (int row = 0; row < 32; row++) begin
+        for (int beat = 0; beat < 512; beat++) begin
+          goto_cycle(next);
+          pix_valid = 1;
+          pix_sop = (row == 0 && beat == 0);
+          pix_sol = (beat == 0);
+          pix_data = '0;
+          next += 1;
+        end
+      end
+      goto_cycle(next);
+      pix_valid = 0;
+      pix_sop = 0;
+      pix_sol = 0;
+      pix_data = '0;
+    end
+  end
+
   // COLOUR STREAM
   initial begin
     col_valid = 0;
