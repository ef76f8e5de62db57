// Register file in the core clock behind the host request/acknowledge crossing.
module geode_regs (
  input  logic        host_clock,
  input  logic        host_rst_n,
  input  logic        test_mode,
  input  logic        host_req,
  input  logic        host_we,
  input  logic [7:0]  host_addr,
  input  logic [31:0] host_wdata,
  output logic        host_ack,
  output logic [31:0] host_rdata,
  output logic        host_irq,

  input  logic        clock,
  input  logic        reset_n,
  input  logic        scan_enable,

  output logic [3:0]  channel_enable,
  output logic        rate_low_request,
  output logic [15:0] energy_floor,
  output logic [3:0]  integral_shift,
  output logic [3:0]  proportional_shift,
  output logic [3:0]  update_shift,

  input  logic        status_rate_low_active,
  input  logic        status_rate_switch_busy,
  input  logic [3:0]  status_channel_receiving,
  input  logic [3:0]  status_channel_searching,

  input  logic        event_frame_done,
  input  logic        event_frame_abort,
  input  logic        event_rate_switched,
  input  logic        overflow_event,
  input  logic [16:0] overflow_drops,
  input  logic        count_header_error,
  input  logic        count_abort,
  input  logic        count_frame,
  input  logic        count_overrun,
  input  logic        count_output_stall,
  input  logic [15:0] perf_loop_last,
  input  logic        perf_loop_max_update,

  // LINK QUALITY
  output logic        lqi_clock,
  output logic        lqi_request_sync,
  output logic        lqi_acknowledge,
  output logic        lqi_request_write,
  output logic [7:0]  lqi_request_address,
  input  logic [7:0]  link_quality_read
);

  // REGISTER MAP
  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CTRL = 8'h01;
  localparam logic [7:0] ADDRESS_STATUS = 8'h02;
  localparam logic [7:0] ADDRESS_EVENT = 8'h03;
  localparam logic [7:0] ADDRESS_IRQ_ENABLE = 8'h04;
  localparam logic [7:0] ADDRESS_ENERGY_FLOOR = 8'h05;
  localparam logic [7:0] ADDRESS_LOOP_CONFIG = 8'h06;
  localparam logic [7:0] ADDRESS_OVERFLOW_COUNT = 8'h08;
  localparam logic [7:0] ADDRESS_HEADER_ERROR_COUNT = 8'h09;
  localparam logic [7:0] ADDRESS_ABORT_COUNT = 8'h0A;
  localparam logic [7:0] ADDRESS_FRAME_COUNT = 8'h0B;
  localparam logic [7:0] ADDRESS_OVERRUN_COUNT = 8'h0C;
  localparam logic [7:0] ADDRESS_OUTPUT_STALL_COUNT = 8'h0D;
  localparam logic [7:0] ADDRESS_PERF_LOOP_LAST = 8'h10;
  localparam logic [7:0] ADDRESS_PERF_LOOP_MAX = 8'h11;

  localparam logic [31:0] IDENTIFIER = 32'h4752_4231;
  localparam logic [15:0] ENERGY_FLOOR_RESET = 16'd2048;
  localparam logic [11:0] LOOP_CONFIG_RESET = 12'h318;

  // HOST SIDE
  logic        request;
  logic        request_write;
  logic [7:0]  request_address;
  logic [15:0] request_data;
  logic        acknowledge;
  logic [31:0] read_data;
  logic        interrupt;

  geode_regs_host host_side (
    .host_clock      (host_clock),
    .host_rst_n      (host_rst_n),
    .test_mode       (test_mode),
    .scan_enable     (scan_enable),
    .host_req        (host_req),
    .host_we         (host_we),
    .host_addr       (host_addr),
    .host_wdata      (host_wdata),
    .host_ack        (host_ack),
    .host_rdata      (host_rdata),
    .host_irq        (host_irq),
    .core_reset_n    (reset_n),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .core_acknowledge(acknowledge),
    .core_read_data  (read_data),
    .core_interrupt  (interrupt)
  );

  // CORE HANDSHAKE
  // The held address and data are sampled only in the cycle after the synchronized request rises.
  logic request_sync;
  logic access;
  logic write_access;
  logic read_access;

  geode_synchronizer request_synchronizer (
    .clock   (clock),
    .reset_n (reset_n),
    .data_in (request),
    .data_out(request_sync)
  );

  assign access = request_sync && !acknowledge;
  assign write_access = access && request_write;
  assign read_access = access && !request_write;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      acknowledge <= 1'b0;
    end else if (access) begin
      acknowledge <= 1'b1;
    end else if (!request_sync) begin
      acknowledge <= 1'b0;
    end
  end

  // WRITE DECODE
  logic write_ctrl;
  logic write_event;
  logic write_irq_enable;
  logic write_energy_floor;
  logic write_loop_config;
  logic ctrl_refused;

  logic [3:0] ctrl_channel_enable;
  logic       ctrl_rate_low;
  logic [2:0] enabled_count;

  always_comb begin
    enabled_count = 3'(request_data[0]) + 3'(request_data[1]) + 3'(request_data[2]) + 3'(request_data[3]);
    write_ctrl = 1'b0;
    ctrl_refused = 1'b0;
    if (write_access && (request_address == ADDRESS_CTRL)) begin
      // The rate request of the write itself counts, and so does a switch not yet finished.
      if ((enabled_count > 3'd2) && (request_data[8] || status_rate_low_active || status_rate_switch_busy ||
                                     (ctrl_rate_low != status_rate_low_active))) begin
        ctrl_refused = 1'b1;
      end else begin
        write_ctrl = 1'b1;
      end
    end
    write_event = write_access && (request_address == ADDRESS_EVENT);
    write_irq_enable = write_access && (request_address == ADDRESS_IRQ_ENABLE);
    write_energy_floor = write_access && (request_address == ADDRESS_ENERGY_FLOOR);
    write_loop_config = write_access && (request_address == ADDRESS_LOOP_CONFIG);
  end

  // CONFIGURATION REGISTERS
  // Every gate stays open during reset, so that its registers take their reset values in simulation
  // even when reset_n is low from time zero.
  logic [4:0]  irq_enable;
  logic [11:0] loop_config;
  logic        config_clock;

  geode_clock_gate config_gate (
    .clock      (clock),
    .enable     (!reset_n || access),
    .test_enable(scan_enable),
    .gated_clock(config_clock)
  );

  always_ff @(posedge config_clock or negedge reset_n) begin
    if (!reset_n) begin
      ctrl_channel_enable <= 4'd0;
      ctrl_rate_low <= 1'b0;
      irq_enable <= 5'd0;
      energy_floor <= ENERGY_FLOOR_RESET;
      loop_config <= LOOP_CONFIG_RESET;
    end else begin
      if (write_ctrl) begin
        ctrl_channel_enable <= request_data[3:0];
        ctrl_rate_low <= request_data[8];
      end
      if (write_irq_enable) irq_enable <= request_data[4:0];
      if (write_energy_floor) energy_floor <= request_data[15:0];
      if (write_loop_config) loop_config <= request_data[11:0];
    end
  end

  assign channel_enable = ctrl_channel_enable;
  assign rate_low_request = ctrl_rate_low;
  assign integral_shift = loop_config[3:0];
  assign proportional_shift = loop_config[7:4];
  assign update_shift = loop_config[11:8];

  // EVENTS, COUNTERS AND INTERRUPT
  logic [4:0]  event_set;
  logic [4:0]  event_bits;
  logic [15:0] overflow_count;
  logic [15:0] header_error_count;
  logic [15:0] abort_count;
  logic [15:0] frame_count;
  logic [15:0] overrun_count;
  logic [15:0] output_stall_count;
  logic [15:0] perf_loop_max;
  logic        counter_enable;
  logic        counter_clock;

  assign event_set = {event_rate_switched, ctrl_refused, overflow_event, event_frame_abort, event_frame_done};
  assign counter_enable = !reset_n || write_access || (event_set != 5'd0) || count_header_error || count_abort ||
                          count_frame || count_overrun || count_output_stall || perf_loop_max_update;

  geode_clock_gate counter_gate (
    .clock      (clock),
    .enable     (counter_enable),
    .test_enable(scan_enable),
    .gated_clock(counter_clock)
  );

  // A bit that the hardware sets in the cycle of its write-one-to-clear stays set.
  always_ff @(posedge counter_clock or negedge reset_n) begin
    if (!reset_n) begin
      event_bits <= 5'd0;
      perf_loop_max <= 16'd0;
    end else begin
      event_bits <= (event_bits & ~(write_event ? request_data[4:0] : 5'd0)) | event_set;
      if (write_access && (request_address == ADDRESS_PERF_LOOP_MAX)) begin
        perf_loop_max <= perf_loop_max_update ? perf_loop_last : 16'd0;
      end else if (perf_loop_max_update && (perf_loop_last > perf_loop_max)) begin
        perf_loop_max <= perf_loop_last;
      end
    end
  end

  geode_regs_counter overflow_counter (
    .clock  (counter_clock),
    .reset_n(reset_n),
    .amount (overflow_drops),
    .clear  (write_access && (request_address == ADDRESS_OVERFLOW_COUNT)),
    .value  (overflow_count)
  );

  geode_regs_counter header_error_counter (
    .clock  (counter_clock),
    .reset_n(reset_n),
    .amount ({16'd0, count_header_error}),
    .clear  (write_access && (request_address == ADDRESS_HEADER_ERROR_COUNT)),
    .value  (header_error_count)
  );

  geode_regs_counter abort_counter (
    .clock  (counter_clock),
    .reset_n(reset_n),
    .amount ({16'd0, count_abort}),
    .clear  (write_access && (request_address == ADDRESS_ABORT_COUNT)),
    .value  (abort_count)
  );

  geode_regs_counter frame_counter (
    .clock  (counter_clock),
    .reset_n(reset_n),
    .amount ({16'd0, count_frame}),
    .clear  (write_access && (request_address == ADDRESS_FRAME_COUNT)),
    .value  (frame_count)
  );

  geode_regs_counter overrun_counter (
    .clock  (counter_clock),
    .reset_n(reset_n),
    .amount ({16'd0, count_overrun}),
    .clear  (write_access && (request_address == ADDRESS_OVERRUN_COUNT)),
    .value  (overrun_count)
  );

  geode_regs_counter output_stall_counter (
    .clock  (counter_clock),
    .reset_n(reset_n),
    .amount ({16'd0, count_output_stall}),
    .clear  (write_access && (request_address == ADDRESS_OUTPUT_STALL_COUNT)),
    .value  (output_stall_count)
  );

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      interrupt <= 1'b0;
    end else begin
      interrupt <= (event_bits & irq_enable) != 5'd0;
    end
  end

  // READ DATA
  logic [31:0] read_value;

  always_comb begin
    read_value = 32'd0;
    case (request_address)
      ADDRESS_ID: read_value = IDENTIFIER;
      ADDRESS_CTRL: read_value = {23'd0, ctrl_rate_low, 4'd0, ctrl_channel_enable};
      ADDRESS_STATUS: read_value = {20'd0, status_channel_searching, status_channel_receiving, 2'd0,
                                    status_rate_switch_busy, status_rate_low_active};
      ADDRESS_EVENT: read_value = {27'd0, event_bits};
      ADDRESS_IRQ_ENABLE: read_value = {27'd0, irq_enable};
      ADDRESS_ENERGY_FLOOR: read_value = {16'd0, energy_floor};
      ADDRESS_LOOP_CONFIG: read_value = {20'd0, loop_config};
      ADDRESS_OVERFLOW_COUNT: read_value = {16'd0, overflow_count};
      ADDRESS_HEADER_ERROR_COUNT: read_value = {16'd0, header_error_count};
      ADDRESS_ABORT_COUNT: read_value = {16'd0, abort_count};
      ADDRESS_FRAME_COUNT: read_value = {16'd0, frame_count};
      ADDRESS_OVERRUN_COUNT: read_value = {16'd0, overrun_count};
      ADDRESS_OUTPUT_STALL_COUNT: read_value = {16'd0, output_stall_count};
      ADDRESS_PERF_LOOP_LAST: read_value = {16'd0, perf_loop_last};
      ADDRESS_PERF_LOOP_MAX: read_value = {16'd0, perf_loop_max};
      default: read_value = 32'd0;
    endcase
  end

  // Writes return zero, so host_rdata never carries stale read data. The word has no reset, so that
  // the host side, which takes it when the acknowledge arrives, always gets a completed access.
  always_ff @(posedge config_clock) begin
    if (read_access) begin
      read_data <= read_value | {24'd0, link_quality_read};
    end else if (write_access) begin
      read_data <= 32'd0;
    end
  end

  // LINK QUALITY
  // The counter clock and the request registers go to geode_lqi, whose read byte is zero outside a read
  // of LINK_QUALITY0 to LINK_QUALITY3.
  assign lqi_clock = counter_clock;
  assign lqi_request_sync = request_sync;
  assign lqi_acknowledge = acknowledge;
  assign lqi_request_write = request_write;
  assign lqi_request_address = request_address;

endmodule
