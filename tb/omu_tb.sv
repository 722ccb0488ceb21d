`timescale 1ns/1ps

module omu_tb;

  // CLOCKS
  real         core_period = 1.2987;
  logic        clk_core = 0;
  logic        pclk = 0;
  logic [63:0] cycle = '0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 1.2987;
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  initial forever #5 pclk = ~pclk;

  always @(posedge clk_core) cycle <= cycle + 1;

  // DESIGN
  logic        rst_core_n;
  logic        stimulus_reset_n, sweep_reset_n;
  logic        pix_valid, pix_sop, pix_sol;
  logic [39:0] pix_data;
  logic        col_valid, col_sol;
  logic [29:0] col_data;
  logic        pt_valid, pt_sop;
  logic [15:0] pt_height;
  logic [7:0]  pt_label;
  logic [29:0] pt_rgb;
  logic        rec_valid, rec_last, rec_ready;
  logic [63:0] rec_data;
  logic        presetn;
  logic        apb_psel, apb_penable, apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata, apb_prdata;
  logic        apb_pready, apb_pslverr;
  logic        scan_en = 0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  omu dut (
    .clk_core(clk_core), .rst_core_n(rst_core_n),
    .pix_valid(pix_valid), .pix_sop(pix_sop), .pix_sol(pix_sol), .pix_data(pix_data),
    .col_valid(col_valid), .col_sol(col_sol), .col_data(col_data),
    .pt_valid(pt_valid), .pt_sop(pt_sop), .pt_height(pt_height), .pt_label(pt_label), .pt_rgb(pt_rgb),
    .rec_valid(rec_valid), .rec_last(rec_last), .rec_data(rec_data), .rec_ready(rec_ready),
    .pclk(pclk), .presetn(presetn),
    .apb_psel(apb_psel), .apb_penable(apb_penable), .apb_pwrite(apb_pwrite), .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata), .apb_prdata(apb_prdata), .apb_pready(apb_pready), .apb_pslverr(apb_pslverr),
    .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out)
  );

  // BENCH UNITS
  // The APB unit pulls the core reset itself for the short resets that it times against pclk.
  assign rst_core_n = stimulus_reset_n && sweep_reset_n;

  omu_tb_stimulus u_stimulus (
    .clk_core(clk_core), .cycle(cycle), .rst_core_n(stimulus_reset_n),
    .pix_valid(pix_valid), .pix_sop(pix_sop), .pix_sol(pix_sol), .pix_data(pix_data),
    .col_valid(col_valid), .col_sol(col_sol), .col_data(col_data)
  );

  omu_tb_points u_points (
    .clk_core(clk_core), .cycle(cycle), .rst_core_n(rst_core_n),
    .pix_valid(pix_valid), .pix_sop(pix_sop), .pix_sol(pix_sol),
    .pt_valid(pt_valid), .pt_sop(pt_sop), .pt_height(pt_height), .pt_label(pt_label), .pt_rgb(pt_rgb)
  );

  omu_tb_records u_records (
    .clk_core(clk_core), .cycle(cycle), .rst_core_n(rst_core_n),
    .rec_valid(rec_valid), .rec_last(rec_last), .rec_data(rec_data), .rec_ready(rec_ready)
  );

  omu_tb_apb u_apb (
    .pclk(pclk), .cycle(cycle), .rst_core_n(rst_core_n), .sweep_reset_n(sweep_reset_n), .presetn(presetn),
    .apb_psel(apb_psel), .apb_penable(apb_penable), .apb_pwrite(apb_pwrite), .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata), .apb_prdata(apb_prdata), .apb_pready(apb_pready), .apb_pslverr(apb_pslverr)
  );

  // RUN CONTROL
  string       test;
  logic [63:0] info [0:15];

  task automatic finish_run(input bit watchdog);
    int errors = u_points.errors + u_records.errors + u_apb.errors;
    if (watchdog) begin
      $display("ERROR watchdog: cycle %0d, stimulus done %0d, accesses %0d of %0d", cycle, u_stimulus.done,
               u_apb.performed, u_apb.op_count);
      errors++;
    end
    if (u_apb.rule_errors > 0)
      $display("ERROR apb: %0d pclk cycles broke the apb_prdata or apb_pslverr rule", u_apb.rule_errors);
    if (u_records.accepted != u_records.expected_beats) begin
      $display("ERROR records: %0d beats taken, %0d expected", u_records.accepted, u_records.expected_beats);
      errors++;
    end
    if (u_points.latency_max < 0) begin
      $display("ERROR points: no pt_sop seen after a t0");
      errors++;
    end else begin
      $display("FIGURE point_latency %0d", u_points.latency_max);
      if (u_points.latency_min != 22 || u_points.latency_max != 22) begin
        $display("ERROR points: latency from %0d to %0d cycles, 22 required", u_points.latency_min,
                 u_points.latency_max);
        errors++;
      end
    end
    if (info[8][0]) begin
      if (u_points.profile_cycles_max < 0) begin
        $display("ERROR points: fewer than two pt_sop in the sustained run");
        errors++;
      end else begin
        $display("FIGURE profile_cycles %0d", u_points.profile_cycles_max);
      end
    end
    $display("run %s: %0d point windows, %0d record beats, %0d APB accesses, %0d cycles, %0d errors",
             test, u_points.windows_checked, u_records.accepted, u_apb.performed, cycle, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish(0);
  endtask

  initial begin
    longint limit;
    if (!$value$plusargs("test=%s", test)) begin
      $display("ERROR no +test=NAME given");
      $display("BENCH FAIL");
      $finish(0);
    end
    $readmemh({"tests/cases/", test, "/info.hex"}, info);
    limit = longint'(info[4]);
    wait (longint'(cycle) >= limit);
    while (!u_stimulus.done || !u_apb.done) begin
      @(negedge clk_core);
      if (longint'(cycle) > limit + 60000) finish_run(1);
    end
    finish_run(0);
  end

endmodule
