`timescale 1ns/1ps

// ATTACHED CHECKERS
// A checker that binds to nothing would pass without looking, so the run fails instead.
module omu_tb_checks;

  int gates = 0;
  int queues = 0;

  final begin
    if (gates == 0 || queues == 0)
      $error("checks: %0d clock gate and %0d merge queue checkers attached", gates, queues);
  end

endmodule

// CLOCK GATE
module omu_tb_gate_check (
  input wire CLK,
  input wire ENA,
  input wire GCLK
);

  bit closed = 0;
  bit pulsed = 0;

  initial omu_tb.u_checks.gates++;

  // The cell's latch closes at the rising edge, so the enable is taken there
  // and judged at the falling edge, after both processes of the edge have run.
  always @(posedge CLK) closed = !ENA && !omu_tb.scan_en;

  always @(posedge GCLK) pulsed = 1;

  always @(negedge CLK) begin
    if (pulsed && closed)
      $error("clock gate %m: gated clock rose with its enable low in functional mode, cycle %0d", omu_tb.cycle);
    pulsed = 0;
  end

endmodule

// MERGE QUEUE
module omu_tb_queue_check (
  input logic        wclk,
  input logic        wen_in,
  input logic [5:0]  waddr_in,
  input logic [63:0] wdata_in,
  input logic [63:0] wmask_in,
  input logic        rclk,
  input logic        ren_in,
  input logic [5:0]  raddr_in,
  input logic [63:0] rdata_out
);

  logic [63:0] written [0:63];
  logic [3:0]  known [0:63];
  logic [63:0] expected;
  logic [3:0]  compare = '0;
  logic [5:0]  address;

  initial begin
    omu_tb.u_checks.queues++;
    for (int word = 0; word < 64; word++) known[word] = '0;
  end

  // Every write queues whole (loser, survivor) pairs, one 16-bit slot each,
  // so a slot that its mask touches at all must read back the whole pair.
  always @(posedge wclk) begin
    if (wen_in) begin
      for (int slot = 0; slot < 4; slot++) begin
        if (wmask_in[16 * slot +: 16] != 16'd0) begin
          written[waddr_in][16 * slot +: 16] <= wdata_in[16 * slot +: 16];
          known[waddr_in][slot] <= 1'b1;
        end
      end
    end
  end

  always @(posedge rclk) begin
    compare <= ren_in ? known[raddr_in] : 4'd0;
    expected <= written[raddr_in];
    address <= raddr_in;
  end

  always @(negedge rclk) begin
    for (int slot = 0; slot < 4; slot++) begin
      if (compare[slot] && rdata_out[16 * slot +: 16] !== expected[16 * slot +: 16])
        $error("merge queue: word %0d slot %0d read %04h, pair written %04h, cycle %0d", address, slot,
               rdata_out[16 * slot +: 16], expected[16 * slot +: 16], omu_tb.cycle);
    end
  end

endmodule

bind omu_tb omu_tb_checks u_checks ();
bind ICGx1_ASAP7_75t_L omu_tb_gate_check u_gate_check (.CLK(CLK), .ENA(ENA), .GCLK(GCLK));
bind fakeregfile_64x64 omu_tb_queue_check u_queue_check (.*);
