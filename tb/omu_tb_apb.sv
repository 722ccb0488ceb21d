`timescale 1ns/1ps

module omu_tb_apb #(
  parameter int MAX_OPS = 128,
  parameter int ACCESS_TIMEOUT = 6000
) (
  input  logic        pclk,
  input  logic [63:0] cycle,
  input  logic        rst_core_n,
  output logic        sweep_reset_n,
  output logic        presetn,
  output logic        apb_psel,
  output logic        apb_penable,
  output logic        apb_pwrite,
  output logic [11:0] apb_paddr,
  output logic [31:0] apb_pwdata,
  input  logic [31:0] apb_prdata,
  input  logic        apb_pready,
  input  logic        apb_pslverr
);

  logic [63:0] info [0:15];
  logic [63:0] ops  [0:MAX_OPS*5-1];

  int errors = 0;
  int op_count = 0;
  int performed = 0;
  bit done = 0;

  initial begin
    string test;
    if (!$value$plusargs("test=%s", test)) test = "";
    for (int i = 0; i < 16; i++) info[i] = '0;
    if (test != "") begin
      $readmemh({"tests/cases/", test, "/info.hex"}, info);
      $readmemh({"tests/cases/", test, "/ops.hex"}, ops);
      op_count = int'(info[2]);
    end
  end

  int shown = 0;
  int rule_errors = 0;

  task automatic fail(string what);
    errors++;
    if (shown < 30) begin
      shown++;
      $display("ERROR apb cycle %0d: %s", cycle, what);
    end
  endtask

  // A broken port rule usually repeats every cycle, so only its first lines are printed.
  task automatic rule_fail(string what);
    errors++;
    rule_errors++;
    if (rule_errors <= 5) $display("ERROR apb cycle %0d: %s", cycle, what);
  endtask

  task automatic idle_bus();
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = '0;
    apb_pwdata = '0;
  endtask

  // CORE CLOCK AND RESET PIN
  realtime core_edge = 0;
  realtime core_period = 0;
  realtime core_reset_fell = 0;

  always @(cycle) begin
    core_period = $realtime - core_edge;
    core_edge = $realtime;
  end

  always @(negedge rst_core_n) core_reset_fell = $realtime;

  // The stimulus pulls rst_core_n low at the falling clk_core edge of the given cycle.
  function automatic realtime core_reset_time(longint reset_cycle);
    return core_edge + real'(reset_cycle - longint'(cycle)) * core_period + core_period / 2.0;
  endfunction

  // One access from the setup phase on. The wait states are the pclk cycles of the access phase with
  // apb_pready low. finished is -1 when the access was cut by an APB reset. A chained access has its
  // setup phase in the pclk cycle right after the one before it ends, which keeps the bus for it.
  task automatic access(input int number, input bit write, input logic [11:0] address, input logic [31:0] data,
                        input int reset_into, input bit chained, input bit keep_bus,
                        output logic [31:0] read_data, output bit error, output longint finished,
                        output int waited, output realtime setup_time);
    waited = 0;
    if (!chained) @(negedge pclk);
    setup_time = $realtime;
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : '0;
    @(negedge pclk);
    apb_penable = 1;
    forever begin
      #4;
      if (apb_pready === 1'b1) begin
        read_data = apb_prdata;
        error = apb_pslverr;
        finished = longint'(cycle);
        @(negedge pclk);
        if (!keep_bus) idle_bus();
        break;
      end
      @(negedge pclk);
      waited++;
      if (reset_into > 0 && waited == reset_into) begin
        finished = -1;
        break;
      end
      if (waited >= ACCESS_TIMEOUT) begin
        fail($sformatf("access %0d to %03h: no apb_pready after %0d pclk cycles", number, address, waited));
        idle_bus();
        finished = -2;
        break;
      end
    end
  endtask

  // PORT RULES
  // Sampled a nanosecond before each rising edge, where the access task samples too. Checks start
  // once presetn has first risen, so that power-up values are not judged.
  bit started = 0;

  always @(negedge pclk) begin
    #4;
    if (presetn) started = 1;
    if (started) begin
      automatic bit read_ends = apb_psel && apb_penable && !apb_pwrite && apb_pready && !apb_pslverr;
      if (!read_ends && apb_prdata !== 32'd0)
        rule_fail($sformatf("apb_prdata %08h outside the last cycle of a read (psel %0d penable %0d pwrite %0d pready %0d pslverr %0d)",
                            apb_prdata, apb_psel, apb_penable, apb_pwrite, apb_pready, apb_pslverr));
      if (apb_pready !== 1'b1 && apb_pslverr !== 1'b0)
        rule_fail($sformatf("apb_pslverr %0d while apb_pready is %0d", apb_pslverr, apb_pready));
    end
  end

  // SHORT CORE RESETS
  // rst_core_n is pulled low for three clk_core cycles, and then for two pclk plus two clk_core cycles, with
  // the fall placed at points spread over one pclk cycle, because only some phases let pclk catch the
  // core's short offline pulse. Each reset meets one write, and a read well after the reset shows whether
  // the write took effect.
  localparam bit FIXED_CONTRACT = 1'b0;      // 1.0 core reset contract, or the fixed one
  localparam realtime PIN_CLEARANCE = 0.05;  // rst_core_n changes this far from any clk_core edge

  int      sweep_errors_kept = 0;
  int      sweep_errors_taken = 0;
  int      sweep_normal = 0;
  int      sweep_raced = 0;
  int      sweep_raced_taken = 0;
  int      sweep_edge_before = 0;
  bit      sweeping = 0;
  realtime core_edges [$];
  realtime pclk_edges [$];
  realtime sweep_fall_at, sweep_rise_at;
  realtime sweep_fell = 0;
  realtime sweep_rose = 0;
  event    sweep_pulse;

  initial sweep_reset_n = 1;

  always @(cycle) if (sweeping) core_edges.push_back($realtime);
  always @(posedge pclk) if (sweeping) pclk_edges.push_back($realtime);

  always @(sweep_pulse) begin
    #(sweep_fall_at - $realtime);
    sweep_reset_n = 0;
    sweep_fell = $realtime;
    #(sweep_rise_at - $realtime);
    sweep_reset_n = 1;
    sweep_rose = $realtime;
  end

  // Edge n after the given time, or -1 where the trial has not recorded it.
  function automatic realtime core_edge_after(realtime moment, int n);
    foreach (core_edges[i])
      if (core_edges[i] > moment) begin
        n--;
        if (n == 0) return core_edges[i];
      end
    return -1.0;
  endfunction

  function automatic realtime pclk_edge_after(realtime moment, int n);
    foreach (pclk_edges[i])
      if (pclk_edges[i] > moment) begin
        n--;
        if (n == 0) return pclk_edges[i];
      end
    return -1.0;
  endfunction

  function automatic realtime later(realtime a, realtime b);
    return (a < 0 || b < 0) ? -1.0 : (a > b ? a : b);
  endfunction

  // Returns whether the write was set up at or after the first pclk edge that the contract serves normally.
  task automatic sweep_trial(input int trial, input realtime length, input realtime fall_offset, input int edge_offset,
                             output bit served);
    automatic logic [11:0] address = info[11][11:0];
    automatic logic [31:0] mask = 32'(info[11][31:16]);
    automatic logic [31:0] reset_value = info[11][63:32];
    automatic logic [31:0] value = (32'h200 | 32'(trial[7:0])) & mask;
    automatic int number = op_count + trial;
    realtime base, phase, setup_edge, read_edge, drop_edge, edge3_fall, edge3_rise, release_edge, first_served;
    realtime last_refused;
    realtime setup_time, read_time;
    logic [31:0] read_data, readback;
    bit error, read_error, taken;
    longint finished;
    int waited, read_waited;
    string what;

    // place the pulse
    core_edges.delete();
    pclk_edges.delete();
    @(posedge pclk);
    base = $realtime + 40.0;
    sweep_fall_at = base + fall_offset;
    phase = sweep_fall_at - core_edge;
    while (phase >= core_period) phase -= core_period;
    if (phase < PIN_CLEARANCE || phase > core_period - PIN_CLEARANCE) sweep_fall_at += 2.0 * PIN_CLEARANCE;
    sweep_rise_at = sweep_fall_at + length;
    phase = sweep_rise_at - core_edge;
    while (phase >= core_period) phase -= core_period;
    if (phase < PIN_CLEARANCE || phase > core_period - PIN_CLEARANCE) sweep_rise_at += 2.0 * PIN_CLEARANCE;
    if (FIXED_CONTRACT && sweep_rose > 0 && sweep_fall_at - sweep_rose < 60.0)
      fail($sformatf("reset %0d falls %0.1f ns after the one before rose, six pclk cycles needed", trial,
                     sweep_fall_at - sweep_rose));
    -> sweep_pulse;

    // the write at its edge, then the read once the core is surely back
    setup_edge = base + 10.0 * (edge_offset + 1);
    while ($realtime < setup_edge - 5.5) @(negedge pclk);
    access(number, 1, address, value, 0, 1, 0, read_data, error, finished, waited, setup_time);
    performed++;
    drop_edge = setup_time + 5.0 + 10.0 * waited;
    while ($realtime < base + 90.0) @(negedge pclk);
    access(number, 0, address, 0, 0, 0, 0, readback, read_error, finished, read_waited, read_time);
    performed++;
    read_edge = read_time + 5.0;

    // edges that the contract counts
    edge3_fall = core_edge_after(sweep_fell, 3);
    edge3_rise = core_edge_after(sweep_rose, 3);
    release_edge = edge3_rise;
    // With four clk_core cycles shorter than a pclk cycle, edge 4 after pclk takes in the reset moves no pclk
    // edge against edge 3, so the sweep cannot tell how many stages the acknowledgement takes.
    if (FIXED_CONTRACT) begin
      automatic realtime seen_edge = pclk_edge_after(edge3_fall, 2);
      release_edge = later(release_edge, core_edge_after(seen_edge, 4));
      // pclk raises no request after the edge at which it takes in the reset
      if (waited > 0 && setup_edge <= seen_edge && drop_edge > seen_edge)
        release_edge = later(release_edge, core_edge_after(drop_edge, 3));
    end
    first_served = release_edge < 0 ? -1.0 : pclk_edge_after(release_edge, 3);
    last_refused = release_edge < 0 ? -1.0 : pclk_edge_after(release_edge, 2);
    served = setup_edge >= first_served;
    what = $sformatf("reset %0d of %0.2f ns: write %03h set up %0.2f ns after rst_core_n fell", trial,
                     sweep_rose - sweep_fell, address, setup_edge - sweep_fell);

    if (setup_time + 5.0 - setup_edge > 0.01 || setup_edge - setup_time - 5.0 > 0.01)
      fail($sformatf("%s: set up at %0.2f ns, planned %0.2f", what, setup_time + 5.0, setup_edge));
    if (first_served < 0 || read_edge < first_served) begin
      fail($sformatf("%s: read at %0.2f ns comes before the first pclk edge served normally (%0.2f)", what,
                     read_edge, first_served));
      return;
    end
    phase = core_edge_after(sweep_fell, 1) - sweep_fell;
    if (phase < PIN_CLEARANCE / 2 || phase > core_period - PIN_CLEARANCE / 2)
      fail($sformatf("%s: rst_core_n fell %0.3f ns before a clk_core edge", what, phase));
    phase = core_edge_after(sweep_rose, 1) - sweep_rose;
    if (phase < PIN_CLEARANCE / 2 || phase > core_period - PIN_CLEARANCE / 2)
      fail($sformatf("%s: rst_core_n rose %0.3f ns before a clk_core edge", what, phase));
    if (read_error) begin
      fail($sformatf("%s: the read back ended with apb_pslverr", what));
      return;
    end
    readback &= mask;
    if (readback != value && readback != reset_value) begin
      fail($sformatf("%s: read back %03h, neither the reset value %03h nor the write %03h", what, readback,
                     reset_value, value));
      return;
    end
    taken = readback == value;

    // outcome
    if (!error) sweep_normal++;
    else if (taken) sweep_errors_taken++;
    else sweep_errors_kept++;
    if (error && waited > 0 && setup_edge > edge3_fall) begin
      sweep_raced++;
      if (taken) sweep_raced_taken++;
    end

    if ($test$plusargs("sweep_trace"))
      $display("sweep %0d: fall %0.3f rise %0.3f, setup %0.3f, edge 3 %0.3f and %0.3f, served from %0.3f: %s%s%s",
               trial, sweep_fell, sweep_rose, setup_edge, edge3_fall, edge3_rise, first_served,
               error ? "apb_pslverr" : "normal", taken ? ", taken" : "", waited > 0 ? ", request raised" : "");

    // contract
    if (served && (error || !taken))
      fail($sformatf("%s, %0.2f ns after the first pclk edge served normally: %s", what,
                     setup_edge - first_served, error ? "apb_pslverr" : "no effect"));
    if (error && taken && (FIXED_CONTRACT || sweep_rose - sweep_fell >= 20.0 + 3.0 * core_period))
      fail($sformatf("%s: apb_pslverr, yet the write took effect", what));
    if (!error && !taken && setup_edge > edge3_fall)
      fail($sformatf("%s: ended normally after the reset acted, yet took no effect", what));
    if (setup_edge < sweep_fell && error == (edge3_fall > setup_edge + 10.0))
      fail($sformatf("%s: in flight, ended %s although clk_core edge 3 came %0.2f ns after the setup edge", what,
                     error ? "with apb_pslverr" : "normally", edge3_fall - setup_edge));
    if (FIXED_CONTRACT && setup_edge > edge3_fall && !served && !error)
      fail($sformatf("%s, %0.2f ns before the first pclk edge served normally: ended normally", what,
                     first_served - setup_edge));
    if (FIXED_CONTRACT && setup_edge > edge3_fall && setup_edge > last_refused - 0.01
        && setup_edge < last_refused + 0.01)
      sweep_edge_before++;
    if (!FIXED_CONTRACT && (first_served < pclk_edge_after(sweep_rose, 3)
                            || first_served > pclk_edge_after(sweep_rose, 4)))
      fail($sformatf("%s: pclk edge 3 after the reset is neither the third nor the fourth after the rise", what));
  endtask

  // The longer reset is the shortest for which the 1.0 contract promises that an error leaves no effect. The
  // pin is low for a little more than two pclk plus three clk_core cycles, because only whole clk_core
  // cycles of it reach the core. It falls at half as many points, to keep the run short.
  task automatic reset_sweep(int phases);
    automatic string contract_name = FIXED_CONTRACT ? "fixed" : "1.0";
    automatic int trial = 0;
    sweeping = 1;
    for (int run = 0; run < 2; run++) begin
      automatic realtime length = run == 0 ? 3.0 * core_period : 20.0 + 3.0 * core_period + 0.01;
      automatic int points = run == 0 ? phases : (phases + 1) / 2;
      automatic int first = trial;
      sweep_normal = 0;
      sweep_errors_kept = 0;
      sweep_errors_taken = 0;
      sweep_raced = 0;
      sweep_raced_taken = 0;
      sweep_edge_before = 0;
      for (int phase = 0; phase < points; phase++) begin
        automatic realtime offset = 10.0 * (real'(phase) + 0.5) / real'(points);
        for (int edge_offset = -3; edge_offset <= 8; edge_offset++) begin
          bit served;
          sweep_trial(trial++, length, offset, edge_offset, served);
          if (served) break;
          if (edge_offset == 8) fail($sformatf("reset %0d: no write served normally", trial - 1));
        end
      end
      $display("reset sweep, %s contract, clk_core %0.3f ns, rst_core_n low %0.2f ns: %0d writes, %0d normal, %0d error without effect, %0d error with effect",
               contract_name, core_period, length, trial - first, sweep_normal, sweep_errors_kept,
               sweep_errors_taken);
      $display("reset sweep: %0d writes raised their request during the reset and ended with an error, %0d of them with effect",
               sweep_raced, sweep_raced_taken);
      if (sweep_raced == 0) fail("reset sweep: no write met the reset with its request up");
      if (FIXED_CONTRACT) begin
        $display("reset sweep: %0d writes set up one pclk edge before the first edge served normally",
                 sweep_edge_before);
        if (sweep_edge_before == 0)
          fail("reset sweep: no write was set up one pclk edge before the first edge served normally");
      end
    end
    sweeping = 0;
  endtask

  initial begin
    presetn = 0;
    idle_bus();
    #0;
    repeat (int'(info[6])) @(negedge pclk);
    presetn = 1;
    for (int number = 0; number < op_count; number++) begin
      automatic logic [63:0] w0 = ops[5 * number];
      automatic logic [63:0] w1 = ops[5 * number + 1];
      automatic logic [63:0] w2 = ops[5 * number + 2];
      automatic logic [63:0] w3 = ops[5 * number + 3];
      automatic logic [63:0] w4 = ops[5 * number + 4];
      automatic bit write = w1[0];
      automatic int expect_error = int'(w1[3:2]);
      automatic bit after_core_reset = w1[4];
      automatic bit after_apb_reset = w1[5];
      automatic bit apb_reset = w1[6];
      automatic bit check = w1[7];
      automatic bit timed = w1[8];
      automatic int expect_waits = int'(w1[11:9]);
      automatic bit core_reset_inside = w1[12];
      automatic bit chained = w1[13];
      automatic bit next_chained = number + 1 < op_count && ops[5 * (number + 1) + 1][13];
      automatic logic [11:0] address = w1[27:16];
      automatic logic [31:0] data = w1[63:32];
      logic [31:0] read_data;
      bit error;
      longint finished;
      int waited;
      realtime setup_time;

      if (!after_apb_reset && !chained)
        while (longint'(cycle) < longint'(w0)) @(negedge pclk);
      if (longint'(cycle) > longint'(w0) + 400 && !after_apb_reset && !chained)
        fail($sformatf("access %0d to %03h starts at cycle %0d, planned for %0d: the one before took too long",
                       number, address, cycle, w0));

      // set up at the fourth pclk edge after rst_core_n rises
      if (after_core_reset) begin
        if (rst_core_n !== 1'b0)
          fail($sformatf("access %0d to %03h is planned in a core reset, but rst_core_n is high", number, address));
        else
          @(posedge rst_core_n);
        repeat (3) @(posedge pclk);
      end

      // Start so that rst_core_n falls 17 to 27 ns after the setup phase is driven. The core has then
      // raised its acknowledge, and the reset takes it away before pclk takes the read data.
      if (core_reset_inside) begin
        automatic realtime fall = core_reset_time(longint'(w4[63:32]));
        if (fall - $realtime < 30.0)
          fail($sformatf("access %0d to %03h starts too late for the core reset at cycle %0d", number, address,
                         w4[63:32]));
        while (fall - ($realtime + 10.0) >= 27.0) @(negedge pclk);
      end

      access(number, write, address, data, apb_reset ? int'(w4[15:0]) : 0, chained, next_chained, read_data, error,
             finished, waited, setup_time);
      performed++;

      if (core_reset_inside && finished >= 0 && !(core_reset_fell >= setup_time + 17.0
                                                   && core_reset_fell < setup_time + 27.0))
        fail($sformatf("access %0d to %03h: rst_core_n fell %0.1f ns after the setup phase, planned 17 to 27",
                       number, address, core_reset_fell - setup_time));

      if (apb_reset) begin
        if (finished >= 0)
          fail($sformatf("access %0d to %03h ended at cycle %0d before the APB reset, while a point window was running",
                         number, address, finished));
        // presetn falls with the access still open, then the next access starts as early as allowed
        presetn = 0;
        idle_bus();
        repeat (int'(w4[31:16])) @(negedge pclk);
        presetn = 1;
        // the synchronizer lets the first setup phase in at its third edge
        @(negedge pclk);
        continue;
      end
      if (finished < 0 || !check) continue;

      if (timed && waited != expect_waits)
        fail($sformatf("access %0d %s %03h: apb_pready after %0d wait states, %0d expected", number,
                       write ? "write" : "read", address, waited, expect_waits));
      if (expect_error == 0 && error)
        fail($sformatf("access %0d %s %03h: unexpected apb_pslverr", number, write ? "write" : "read", address));
      if (expect_error == 1 && !error)
        fail($sformatf("access %0d %s %03h: apb_pslverr expected", number, write ? "write" : "read", address));
      if (!write && (!error || expect_error == 1) && ((read_data ^ w2[31:0]) & w2[63:32]) != 0)
        fail($sformatf("access %0d read %03h: %08h, expected %08h", number, address, read_data, w2[31:0]));
      if (w3[31:0] != 0 && finished >= longint'(w3[31:0]))
        fail($sformatf("access %0d to %03h ended at cycle %0d, needed before %0d", number, address, finished,
                       w3[31:0]));
      if (w3[63:32] != 0 && finished < longint'(w3[63:32]))
        fail($sformatf("access %0d to %03h ended at cycle %0d, inside the point window that ends at %0d",
                       number, address, finished, w3[63:32]));
    end
    if (info[10] != 0) begin
      while (longint'(cycle) < longint'(info[4])) @(negedge pclk);
      reset_sweep(int'(info[10]));
    end
    done = 1;
  end

endmodule
