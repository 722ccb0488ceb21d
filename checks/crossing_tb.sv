// Random core resets against APB accesses, across synchronizers that skew and resolve either way.
`timescale 1ps/1fs

// A draw from 0 to range - 1 out of one process's own stream
`define DRAW(state, range) ((range) <= 1 ? 0 : int'({$random(state)} % (range)))

module crossing_tb;

  // SETTINGS
  localparam real APB_PERIOD = 10000.0;
  localparam int  APB_DRIFT = 20;             // ps either side of APB_PERIOD, so that the clocks slide
  localparam int  SPACING_CYCLES = 6;         // least pclk cycles between core resets
  localparam int  RESET_CYCLES = 3;           // least reset length in cycles of its own clock
  localparam int  STALL_CYCLES = 500;        // pclk cycles without apb_pready that end the run as a deadlock
  localparam int  TAIL_CYCLES = 1000;         // pclk cycles of accesses after the last core reset
  localparam int  POINT_WINDOW_CYCLES = 40;   // clk_core cycles, most calibration commands wait less
  localparam int  FILL_CYCLES = 64;

  int    seed = 1;
  int    resets = 1000;
  real   core_period = 1298.7;
  string events_name = "crossing.events";
  int    events;
  real   apb_period;

  // Each process draws from its own stream, so that a seed gives the same run whatever order the processes take.
  int    clock_state;
  int    apb_phase_state;
  int    reset_state;
  int    apb_reset_state;
  int    master_state;
  int    engine_state;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("resets=%d", resets));
    void'($value$plusargs("core_period=%f", core_period));
    void'($value$plusargs("events=%s", events_name));
    clock_state = seed * 5 + 1;
    apb_phase_state = seed * 19 + 6;
    reset_state = seed * 7 + 2;
    apb_reset_state = seed * 11 + 3;
    master_state = seed * 13 + 4;
    engine_state = seed * 17 + 5;
    apb_period = APB_PERIOD + real'(`DRAW(clock_state, 2 * APB_DRIFT + 1) - APB_DRIFT);
    $timeformat(-12, 3, "", 0);
    events = $fopen(events_name, "w");
    if (events == 0) begin
      $display("CROSSING cannot write %s", events_name);
      $finish;
    end
    $fdisplay(events, "H %0d %0.1f %0.1f %0d", seed, core_period, apb_period, resets);
  end

  // CLOCKS
  logic clk_core = 1'b0;
  logic pclk = 1'b0;

  initial begin
    #1;
    #(real'(`DRAW(clock_state, int'(core_period))));
    forever begin
      clk_core = 1'b1;
      #(core_period / 2.0);
      clk_core = 1'b0;
      #(core_period / 2.0);
    end
  end

  initial begin
    #1;
    #(real'(`DRAW(apb_phase_state, int'(APB_PERIOD))));
    forever begin
      pclk = 1'b1;
      #(apb_period / 2.0);
      pclk = 1'b0;
      #(apb_period / 2.0);
    end
  end

  // DESIGN
  logic        rst_core_n = 1'b0;
  logic        presetn = 1'b0;
  logic        core_reset;
  logic        apb_reset;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        cal_cmd_valid;
  logic [1:0]  cal_cmd_op;
  logic [10:0] cal_cmd_index;
  logic [77:0] cal_cmd_wdata;
  logic        cal_cmd_done = 1'b0;
  logic [77:0] cal_cmd_rdata = '0;

  omu_reset_sync core_reset_sync (
    .clk        (clk_core),
    .reset_n_in (rst_core_n),
    .reset      (core_reset)
  );

  omu_reset_sync apb_reset_sync (
    .clk        (pclk),
    .reset_n_in (presetn),
    .reset      (apb_reset)
  );

  omu_apb dut (
    .pclk               (pclk),
    .apb_reset          (apb_reset),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_paddr          (apb_paddr),
    .apb_pwdata         (apb_pwdata),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .clk_core           (clk_core),
    .core_reset         (core_reset),
    .scan_en            (1'b0),
    .cfg_cal_bypass     (),
    .cfg_peak_threshold (),
    .cfg_width_max      (),
    .cfg_sum_min        (),
    .cfg_sum_max        (),
    .cfg_belt_threshold (),
    .ev_frame_error     (1'b0),
    .ev_label_overflow  (1'b0),
    .ev_color_late      (1'b0),
    .profile_number     (16'd7),
    .open_objects       (9'd3),
    .cal_cmd_valid      (cal_cmd_valid),
    .cal_cmd_op         (cal_cmd_op),
    .cal_cmd_index      (cal_cmd_index),
    .cal_cmd_wdata      (cal_cmd_wdata),
    .cal_cmd_done       (cal_cmd_done),
    .cal_cmd_rdata      (cal_cmd_rdata)
  );

  // CORE RESETS
  // Most resets are close to the shortest legal one and most gaps close to the least spacing. Both edges of the
  // pin fall at any phase of either clock. A quiet tail follows the last reset, in which every access must end
  // normally and a hung one stalls the master.
  int resets_done = 0;
  int finished = 0;

  initial begin
    real low;
    real gap;
    int  pick;

    #1;
    #(5.0 * APB_PERIOD + real'(`DRAW(reset_state, 10000)));
    rst_core_n = 1'b1;
    #(20.0 * APB_PERIOD);
    for (int index = 0; index < resets; index++) begin
      pick = `DRAW(reset_state, 100);
      gap = SPACING_CYCLES * apb_period + 1.0;
      if (pick < 50)
        gap += real'(`DRAW(reset_state, int'(2.0 * apb_period)));
      else if (pick < 80)
        gap += real'(`DRAW(reset_state, int'(6.0 * apb_period)));
      else
        gap += real'(`DRAW(reset_state, int'(30.0 * apb_period)));
      #(gap);
      rst_core_n = 1'b0;
      $fdisplay(events, "RF %0t", $realtime);

      pick = `DRAW(reset_state, 100);
      low = RESET_CYCLES * core_period + 1.0;
      if (pick < 60)
        low += real'(`DRAW(reset_state, int'(2.0 * core_period)));
      else if (pick < 90)
        low += real'(`DRAW(reset_state, int'(3.0 * apb_period)));
      else
        low += real'(`DRAW(reset_state, int'(12.0 * apb_period)));
      #(low);
      rst_core_n = 1'b1;
      $fdisplay(events, "RR %0t", $realtime);
    end
    resets_done = 1;
    #(real'(TAIL_CYCLES) * APB_PERIOD);
    finished = 1;
  end

  // APB RESETS
  // Now and then presetn falls too, at any time against the core resets.
  initial begin
    #(4.0 * APB_PERIOD);
    presetn = 1'b1;
    forever begin
      #(real'(100 + `DRAW(apb_reset_state, 400)) * APB_PERIOD + real'(`DRAW(apb_reset_state, 10000)));
      if (resets_done) break;
      presetn = 1'b0;
      $fdisplay(events, "PF %0t", $realtime);
      #(real'(RESET_CYCLES + `DRAW(apb_reset_state, 3)) * apb_period + 1.0);
      presetn = 1'b1;
    end
  end

  // APB MASTER
  // Most accesses follow the one before with no idle cycle. The mix holds writes and reads of two registers,
  // calibration commands, and now and then the identification word or an unmapped word, which the core never sees.
  int   access = 0;
  int   stalled = 0;
  int   idle_cycles = 0;
  logic active = 1'b0;

  task automatic setup_next();
    int          pick;
    logic [9:0]  word;
    logic [31:0] data;
    logic        write;

    pick = `DRAW(master_state, 100);
    data = $random(master_state);
    if (pick < 25) begin write = 1'b1; word = 10'd2; end
    else if (pick < 40) begin write = 1'b0; word = 10'd2; end
    else if (pick < 50) begin write = 1'b1; word = 10'd16; data = data % 2048; end
    else if (pick < 58) begin write = 1'b0; word = 10'd16; end
    else if (pick < 74) begin write = 1'b1; word = 10'd20; data = 32'd1; end
    else if (pick < 88) begin write = 1'b1; word = 10'd20; data = 32'd2; end
    else if (pick < 90) begin write = 1'b1; word = 10'd20; data = 32'd3; end
    else if (pick < 95) begin write = 1'b0; word = 10'd0; end
    else begin write = 1'b1; word = 10'd7; end
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= {word, 2'b00};
    apb_pwdata <= write ? data : 32'd0;
    active <= 1'b1;
  endtask

  task automatic go_idle();
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    active <= 1'b0;
  endtask

  // A transfer that completes at the edge at which the APB reset takes hold still counts as ended.
  always @(posedge pclk) begin
    logic ended;

    ended = active && apb_penable && apb_pready === 1'b1;
    if (ended) begin
      $fdisplay(events, "E %0d %0t %0d %h", access, $realtime, apb_pslverr, apb_prdata);
      stalled = 0;
    end

    if (apb_reset !== 1'b0) begin
      if (active && apb_penable && !ended) $fdisplay(events, "A %0d %0t", access, $realtime);
      go_idle();
      idle_cycles = 2;
      stalled = 0;
    end else if (ended) begin
      idle_cycles = `DRAW(master_state, 100) < 70 ? 0 : `DRAW(master_state, 4);
      if (idle_cycles == 0) setup_next();
      else go_idle();
    end else if (active && !apb_penable) begin
      access++;
      $fdisplay(events, "S %0d %0t %0d %0d %0d %h", access, $realtime, dut.is_core, apb_pwrite, apb_paddr[11:2],
                apb_pwdata);
      apb_penable <= 1'b1;
    end else if (active) begin
      if (++stalled == STALL_CYCLES) begin
        $fdisplay(events, "D %0d %0t", access, $realtime);
        $fclose(events);
        $finish;
      end
    end else if (idle_cycles > 0) begin
      idle_cycles--;
    end else if (!finished) begin
      setup_next();
    end else begin
      $fdisplay(events, "END %0t", $realtime);
      $fclose(events);
      $finish;
    end
  end

  // CORE SIDE RECORD
  // The core's work is put down to the access whose request it took. Nothing is logged at an edge with the reset
  // up, because the reset wins there.
  int request_access = 0;
  int core_access = 0;

  always @(posedge dut.request) begin
    request_access = access;
    $fdisplay(events, "Q %0d %0t", access, $realtime);
  end

  always @(posedge dut.offline_seen) $fdisplay(events, "V %0t", $realtime);
  always @(posedge core_reset) $fdisplay(events, "Z %0t", $realtime);
  always @(negedge core_reset) $fdisplay(events, "Y %0t", $realtime);

  always @(posedge clk_core) begin
    if (!core_reset) begin
      if (dut.core.start) begin
        core_access = request_access;
        $fdisplay(events, "C %0d %0t", core_access, $realtime);
      end
      if (dut.core.state == 2'd1 && !dut.core.write && !dut.core.is_command)
        $fdisplay(events, "R %0d %0t %h", core_access, $realtime, dut.core.register_data);
      if (dut.core.register_write || dut.core.cal_load || dut.core.cal_step)
        $fdisplay(events, "W %0d %0t", core_access, $realtime);
    end
  end

  // CALIBRATION ENGINE STAND-IN
  // A command starts once a random point window is over. An entry write (op 1) writes the table at its start and a
  // fill (op 3) from its start on. Done follows the last write by one edge, and the engine then waits for the
  // command to drop. A fill is FILL_CYCLES long here, not 2048.
  int   engine_wait = -1;
  int   engine_count = 0;
  logic engine_waiting = 1'b0;

  always @(posedge clk_core) begin
    if (core_reset) begin
      cal_cmd_done <= 1'b0;
      engine_wait = -1;
      engine_count = 0;
      engine_waiting = 1'b0;
    end else if (engine_waiting) begin
      cal_cmd_done <= 1'b0;
      if (!cal_cmd_valid) engine_waiting = 1'b0;
    end else if (engine_count > 0) begin
      engine_count--;
      if (engine_count == 0) begin
        cal_cmd_done <= 1'b1;
        engine_waiting = 1'b1;
      end
    end else if (cal_cmd_valid) begin
      if (engine_wait < 0)
        engine_wait = `DRAW(engine_state, 4) == 0 ? `DRAW(engine_state, 8 * POINT_WINDOW_CYCLES)
                                                 : `DRAW(engine_state, POINT_WINDOW_CYCLES);
      if (engine_wait == 0) begin
        engine_wait = -1;
        if (cal_cmd_op != 2'd2) $fdisplay(events, "T %0d %0t", core_access, $realtime);
        if (cal_cmd_op == 2'd3) begin
          engine_count = FILL_CYCLES;
        end else begin
          cal_cmd_rdata <= {46'd0, 32'($random(engine_state))};
          cal_cmd_done <= 1'b1;
          engine_waiting = 1'b1;
        end
      end else begin
        engine_wait--;
      end
    end
  end

endmodule

// SYNCHRONIZER MODEL
// Stands in for the design's synchronizer. Each change of an input bit reaches the first stage after a delay drawn
// from 0 to +skew ps, a quarter of the draws at each end. A first stage whose input changed less than +window ps
// before the clock edge takes the old or the new level at random. Its output is settled by the next edge.
module omu_sync #(
  parameter int WIDTH = 1,
  parameter int STAGES = 2
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  int    skew = 0;
  int    window = 0;
  int    seed = 1;
  string path;

  initial begin
    void'($value$plusargs("skew=%d", skew));
    void'($value$plusargs("window=%d", window));
    void'($value$plusargs("seed=%d", seed));
    path = $sformatf("%m");
  end

  function automatic int name_hash(string text);
    int value = 17;
    for (int index = 0; index < text.len(); index++)
      value = value * 31 + int'(text[index]);
    return value;
  endfunction

  logic [WIDTH-1:0] arrived;
  logic [WIDTH-1:0] stage [STAGES];

  for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
    int   state;
    int   delay;
    real  due = 0.0;
    real  changed = -1.0e9;
    logic previous;
    logic latest;

    initial begin
      #0;
      state = seed * 1000003 + name_hash(path) + bit_index;
    end

    // A change never overtakes the one before it, as on a wire.
    always @(d[bit_index]) begin
      case ({$random(state)} % 4)
        0: delay = 0;
        1: delay = skew;
        default: delay = skew > 0 ? int'({$random(state)} % (skew + 1)) : 0;
      endcase
      if ($realtime + delay < due)
        delay = int'(due - $realtime + 0.5);
      due = $realtime + delay;
      arrived[bit_index] <= #(delay) d[bit_index];
    end

    always @(arrived[bit_index]) begin
      previous = latest;
      latest = arrived[bit_index];
      changed = $realtime;
    end

    always @(posedge clk) begin
      if ($realtime - changed < window && {$random(state)} % 2 == 0)
        stage[0][bit_index] <= previous;
      else
        stage[0][bit_index] <= arrived[bit_index];
    end
  end

  always @(posedge clk)
    for (int index = 1; index < STAGES; index++)
      stage[index] <= stage[index - 1];

  assign q = stage[STAGES - 1];

endmodule
