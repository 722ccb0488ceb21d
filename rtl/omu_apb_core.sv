// Core half of the APB unit.
module omu_apb_core (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  // HANDSHAKE FROM PCLK
  input  logic        request,        // asynchronous level
  input  logic [4:0]  request_address,
  input  logic        request_write,
  input  logic [31:0] request_wdata,
  output logic        acknowledge,
  output logic        busy,
  output logic        offline,
  output logic [31:0] response_data,

  // CALIBRATION TABLE PORT
  output logic        cal_cmd_valid,
  output logic [1:0]  cal_cmd_op,
  output logic [10:0] cal_cmd_index,
  output logic [77:0] cal_cmd_wdata,
  input  logic        cal_cmd_done,
  input  logic [77:0] cal_cmd_rdata,

  // PENDING CONFIGURATION
  output logic        cfg_cal_bypass,
  output logic [9:0]  cfg_peak_threshold,
  output logic [3:0]  cfg_width_max,
  output logic [12:0] cfg_sum_min,
  output logic [12:0] cfg_sum_max,
  output logic [15:0] cfg_belt_threshold,

  // EVENTS AND STATE
  input  logic        ev_frame_error,
  input  logic        ev_label_overflow,
  input  logic        ev_color_late,
  input  logic [15:0] profile_number,
  input  logic [8:0]  open_objects
);

  localparam logic [4:0] CAL_COMMAND = 5'd20;

  localparam logic [1:0] IDLE    = 2'd0;
  localparam logic [1:0] EXECUTE = 2'd1;
  localparam logic [1:0] TABLE   = 2'd2;
  localparam logic [1:0] RESPOND = 2'd3;

  // REQUEST SYNCHRONIZER
  logic request_seen;

  omu_sync #(.WIDTH(1)) request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_seen)
  );

  // ACCESS CAPTURE
  logic [1:0]  state;
  logic [4:0]  address;
  logic        write;
  logic [31:0] wdata;
  logic        start;

  // The pclk side holds address, write flag and data stable while the
  // request is up, so they are taken once the synchronized request shows.
  assign start = state == IDLE && request_seen && !offline;

  always_ff @(posedge clk) begin
    if (start) begin
      address <= request_address;
      write   <= request_write;
      wdata   <= request_wdata;
    end
  end

  // ACCESS SEQUENCE
  logic        is_command;
  logic        register_write;
  logic        cal_load;
  logic        cal_step;
  logic [31:0] register_data;

  assign is_command     = write && address == CAL_COMMAND && wdata >= 32'd1 && wdata <= 32'd3;
  assign register_write = state == EXECUTE && write && !is_command;
  assign cal_load       = state == TABLE && cal_cmd_done && cal_cmd_op == 2'd2;
  assign cal_step       = state == TABLE && cal_cmd_done && cal_cmd_op != 2'd3;

  // response_data has no reset. A core reset can come after the pclk side
  // has seen the acknowledge, and pclk takes the data two edges later.
  always_ff @(posedge clk) begin
    if (reset) begin
      state         <= IDLE;
      busy          <= 1'b0;
      acknowledge   <= 1'b0;
      cal_cmd_valid <= 1'b0;
      cal_cmd_op    <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= EXECUTE;
            busy  <= 1'b1;
          end
        end

        EXECUTE: begin
          if (is_command) begin
            state         <= TABLE;
            cal_cmd_valid <= 1'b1;
            cal_cmd_op    <= wdata[1:0];
          end else begin
            state         <= RESPOND;
            acknowledge   <= 1'b1;
            response_data <= write ? 32'd0 : register_data;
          end
        end

        TABLE: begin
          if (cal_cmd_done) begin
            state         <= RESPOND;
            acknowledge   <= 1'b1;
            response_data <= '0;
            cal_cmd_valid <= 1'b0;
          end
        end

        RESPOND: begin
          if (!request_seen) begin
            state       <= IDLE;
            busy        <= 1'b0;
            acknowledge <= 1'b0;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

  // OFFLINE LEVEL
  // Raised by reset and held while a request from before the reset is still
  // up. The pclk side then ends that access with an error and drops the
  // request, so a reset shorter than a pclk cycle still reaches it.
  always_ff @(posedge clk) begin
    if (reset)
      offline <= 1'b1;
    else
      offline <= offline && request_seen;
  end

  // REGISTER BANK
  omu_registers registers (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .write_enable       (register_write),
    .address            (address),
    .write_data         (wdata),
    .read_data          (register_data),
    .cal_load           (cal_load),
    .cal_step           (cal_step),
    .cal_rdata          (cal_cmd_rdata),
    .cal_index          (cal_cmd_index),
    .cal_entry          (cal_cmd_wdata),
    .cfg_cal_bypass     (cfg_cal_bypass),
    .cfg_peak_threshold (cfg_peak_threshold),
    .cfg_width_max      (cfg_width_max),
    .cfg_sum_min        (cfg_sum_min),
    .cfg_sum_max        (cfg_sum_max),
    .cfg_belt_threshold (cfg_belt_threshold),
    .ev_frame_error     (ev_frame_error),
    .ev_label_overflow  (ev_label_overflow),
    .ev_color_late      (ev_color_late),
    .profile_number     (profile_number),
    .open_objects       (open_objects)
  );

endmodule
