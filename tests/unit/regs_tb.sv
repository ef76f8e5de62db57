`timescale 1ns/1ps

module regs_tb;

  // CLOCKS AND RESETS
  // host_clk at 20 ns and the core clock at 8.333 ns (then 16.667 ns), with unrelated phases.
  logic host_clock = 1'b0;
  logic clock = 1'b0;
  real  core_half_period = 4.1665;
  logic host_rst_n;
  logic rst_n;
  logic reset_n;

  initial begin
    #3.7;
    forever #10.0 host_clock = ~host_clock;
  end

  initial begin
    forever #(core_half_period) clock = ~clock;
  end

  geode_reset_synchronizer core_reset (
    .clock      (clock),
    .reset_in_n (rst_n),
    .test_mode  (1'b0),
    .reset_out_n(reset_n)
  );

  // DEVICE
  logic        host_req = 1'b0;
  logic        host_we = 1'b0;
  logic [7:0]  host_addr = 8'd0;
  logic [31:0] host_wdata = 32'd0;
  logic        host_ack;
  logic [31:0] host_rdata;
  logic        host_irq;
  logic [3:0]  channel_enable;
  logic        rate_low_request;
  logic [15:0] energy_floor;
  logic [3:0]  integral_shift;
  logic [3:0]  proportional_shift;
  logic [3:0]  update_shift;
  logic        status_rate_low_active = 1'b0;
  logic        status_rate_switch_busy = 1'b0;
  logic [3:0]  status_channel_receiving = 4'd0;
  logic [3:0]  status_channel_searching = 4'd0;
  logic [15:0] perf_loop_last = 16'd0;

  // Pulse inputs, in the order of the EVENT bits and then the counters
  localparam int P_FRAME_DONE = 0;
  localparam int P_FRAME_ABORT = 1;
  localparam int P_OVERFLOW = 2;
  localparam int P_RATE_SWITCHED = 3;
  localparam int P_HEADER_ERROR = 4;
  localparam int P_ABORT = 5;
  localparam int P_FRAME = 6;
  localparam int P_OVERRUN = 7;
  localparam int P_OUTPUT_STALL = 8;
  localparam int P_PERF = 9;
  logic [9:0] pulses = 10'd0;

  geode_regs dut (
    .host_clock              (host_clock),
    .host_rst_n              (host_rst_n),
    .test_mode               (1'b0),
    .host_req                (host_req),
    .host_we                 (host_we),
    .host_addr               (host_addr),
    .host_wdata              (host_wdata),
    .host_ack                (host_ack),
    .host_rdata              (host_rdata),
    .host_irq                (host_irq),
    .clock                   (clock),
    .reset_n                 (reset_n),
    .scan_enable             (1'b0),
    .channel_enable          (channel_enable),
    .rate_low_request        (rate_low_request),
    .energy_floor            (energy_floor),
    .integral_shift          (integral_shift),
    .proportional_shift      (proportional_shift),
    .update_shift            (update_shift),
    .status_rate_low_active  (status_rate_low_active),
    .status_rate_switch_busy (status_rate_switch_busy),
    .status_channel_receiving(status_channel_receiving),
    .status_channel_searching(status_channel_searching),
    .event_frame_done        (pulses[P_FRAME_DONE]),
    .event_frame_abort       (pulses[P_FRAME_ABORT]),
    .event_rate_switched     (pulses[P_RATE_SWITCHED]),
    .overflow_event          (pulses[P_OVERFLOW]),
    .overflow_drops          ({16'd0, pulses[P_OVERFLOW]}),
    .count_header_error      (pulses[P_HEADER_ERROR]),
    .count_abort             (pulses[P_ABORT]),
    .count_frame             (pulses[P_FRAME]),
    .count_overrun           (pulses[P_OVERRUN]),
    .count_output_stall      (pulses[P_OUTPUT_STALL]),
    .perf_loop_last          (perf_loop_last),
    .perf_loop_max_update    (pulses[P_PERF])
  );

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors < 30) $display("ERROR %0t: %s", $time, message);
  endtask

  // REGISTER MAP
  localparam logic [7:0] ID = 8'h00;
  localparam logic [7:0] CTRL = 8'h01;
  localparam logic [7:0] STATUS = 8'h02;
  localparam logic [7:0] EVENT = 8'h03;
  localparam logic [7:0] IRQ_ENABLE = 8'h04;
  localparam logic [7:0] ENERGY_FLOOR = 8'h05;
  localparam logic [7:0] LOOP_CONFIG = 8'h06;
  localparam logic [7:0] OVERFLOW_COUNT = 8'h08;
  localparam logic [7:0] PERF_LOOP_LAST = 8'h10;
  localparam logic [7:0] PERF_LOOP_MAX = 8'h11;

  // Counter address of each counting pulse
  function automatic logic [7:0] counter_address(input int pulse);
    case (pulse)
      P_OVERFLOW: return 8'h08;
      P_HEADER_ERROR: return 8'h09;
      P_ABORT: return 8'h0A;
      P_FRAME: return 8'h0B;
      P_OVERRUN: return 8'h0C;
      default: return 8'h0D;
    endcase
  endfunction

  // HOST ACCESS
  // Inputs change 2 ns after a rising edge of host_clk, host_ack is sampled on the falling edge.
  localparam int ACCESS_LIMIT = 100;
  bit dropped;
  realtime ack_rise_time;
  int ack_cycles_least = 1000;             // host_req to host_ack, then to host_ack low, in host cycles
  int ack_cycles_most = 0;
  int access_cycles_least = 1000;
  int access_cycles_most = 0;

  task automatic access(input bit write, input logic [7:0] address, input logic [31:0] data,
                        output logic [31:0] read_data);
    int cycles;
    dropped = 0;
    read_data = 32'd0;
    @(posedge host_clock);
    #2;
    host_req = 1'b1;
    host_we = write;
    host_addr = address;
    host_wdata = data;
    cycles = 0;
    forever begin
      @(negedge host_clock);
      cycles++;
      if (!host_rst_n) begin
        dropped = 1;
        break;
      end
      if (host_ack) begin
        read_data = host_rdata;
        ack_rise_time = ack_edge_time;
        if (cycles < ack_cycles_least) ack_cycles_least = cycles;
        if (cycles > ack_cycles_most) ack_cycles_most = cycles;
        break;
      end
      if (cycles > ACCESS_LIMIT) begin
        fail($sformatf("no host_ack to a request to 0x%02h", address));
        break;
      end
    end
    @(posedge host_clock);
    #2;
    host_req = 1'b0;
    host_we = 1'b0;
    host_addr = 8'($urandom);
    host_wdata = $urandom;
    if (!dropped) begin
      int released;
      released = 0;
      while (host_ack && host_rst_n && (released <= ACCESS_LIMIT)) begin
        @(negedge host_clock);
        released++;
      end
      if (released > ACCESS_LIMIT) fail("host_ack stays high");
      if (rst_n && host_rst_n) begin
        if (cycles + 1 + released < access_cycles_least) access_cycles_least = cycles + 1 + released;
        if (cycles + 1 + released > access_cycles_most) access_cycles_most = cycles + 1 + released;
      end
    end
  endtask

  task automatic write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    access(1'b1, address, data, ignored);
  endtask

  task automatic check_read(input logic [7:0] address, input logic [31:0] expected, input string name);
    logic [31:0] value;
    access(1'b0, address, 32'd0, value);
    if (value !== expected) fail($sformatf("%s reads %08h, expected %08h", name, value, expected));
  endtask

  // HANDSHAKE CHECKS
  logic ack_before = 1'b0;
  logic [31:0] rdata_before;

  // host_rdata may change only at the edge at which host_ack rises, when the read word is captured, and
  // during host_rst_n. The flags keep a rise of host_ack, or a fall of host_rst_n, that is over before
  // the falling edge samples it.
  bit ack_rose = 0;
  bit host_reset_seen = 1;

  always @(posedge host_ack) ack_rose = 1;
  always @(negedge host_rst_n) host_reset_seen = 1;

  always @(negedge host_clock) begin
    if ($isunknown({host_ack, host_irq})) fail("host_ack or host_irq unknown");
    if (host_ack && !ack_before && !host_req) fail("host_ack rose without a request");
    if (host_ack && !host_rst_n) fail("host_ack high during host_rst_n");
    if (!host_ack && ack_before && host_req && host_rst_n) fail("host_ack fell while host_req was high");
    if (host_ack && ack_before && (host_rdata !== rdata_before)) fail("host_rdata changed under host_ack");
    if ((host_rdata !== rdata_before) && !ack_rose && !host_reset_seen && host_rst_n)
      fail($sformatf("host_rdata changed from %08h to %08h without a capture", rdata_before, host_rdata));
    ack_before = host_ack;
    rdata_before = host_rdata;
    ack_rose = 0;
    host_reset_seen = !host_rst_n;
  end

  // The order of host_ack and rst_n is judged at the edge itself: host_ack may rise just before a
  // reset that falls within the same host cycle. During rst_n it may rise only in the first two host
  // cycles (40 ns), for an access that the core performed at least two host cycles before the reset.
  realtime ack_edge_time;
  realtime request_time;
  realtime core_acknowledge_time;
  realtime reset_fall_time;

  always @(posedge host_req) request_time = $realtime;
  always @(posedge dut.acknowledge) core_acknowledge_time = $realtime;
  always @(negedge rst_n) reset_fall_time = $realtime;

  always @(posedge host_ack) begin
    ack_edge_time = $realtime;
    if (!rst_n && !(core_acknowledge_time > request_time && reset_fall_time - core_acknowledge_time >= 40.0 &&
                    $realtime - reset_fall_time <= 40.0))
      fail("host_ack rose during rst_n for a pending access");
  end

  // CORE PULSES
  task automatic pulse(input int index, input int times);
    for (int n = 0; n < times; n++) begin
      @(posedge clock);
      #1;
      pulses[index] = 1'b1;
      @(posedge clock);
      #1;
      pulses[index] = 1'b0;
    end
  endtask

  // A pulse placed in the exact core cycle in which a write to the given address is performed.
  int meet_index = -1;
  logic [7:0] meet_address;
  bit met;

  always @(posedge clock) begin
    #0.5;
    if ((meet_index >= 0) && dut.write_access && (dut.request_address == meet_address)) begin
      pulses[meet_index] = 1'b1;
      met = 1;
      @(posedge clock);
      #0.5;
      pulses[meet_index] = 1'b0;
      meet_index = -1;
    end
  end

  task automatic write_meeting(input logic [7:0] address, input logic [31:0] data, input int index);
    met = 0;
    meet_address = address;
    meet_index = index;
    write(address, data);
    repeat (2) @(posedge clock);
    if (!met) fail($sformatf("meeting pulse on 0x%02h not placed", address));
  endtask

  task automatic wait_host(input int cycles);
    repeat (cycles) @(posedge host_clock);
  endtask

  // RESET VALUES
  task automatic check_reset_values();
    check_read(ID, 32'h4752_4231, "ID");
    check_read(CTRL, 32'd0, "CTRL");
    check_read(EVENT, 32'd0, "EVENT");
    check_read(IRQ_ENABLE, 32'd0, "IRQ_ENABLE");
    check_read(ENERGY_FLOOR, 32'd2048, "ENERGY_FLOOR");
    check_read(LOOP_CONFIG, 32'h318, "LOOP_CONFIG");
    for (logic [7:0] a = 8'h08; a <= 8'h0D; a++) check_read(a, 32'd0, "counter");
    check_read(PERF_LOOP_MAX, 32'd0, "PERF_LOOP_MAX");
    if ((channel_enable !== 4'd0) || (rate_low_request !== 1'b0) || (energy_floor !== 16'd2048) ||
        (integral_shift !== 4'd8) || (proportional_shift !== 4'd1) || (update_shift !== 4'd3))
      fail("register outputs not at their reset values");
  endtask

  // TESTS
  task automatic test_registers();
    check_reset_values();
    check_read(8'h07, 32'd0, "unused 0x07");
    check_read(8'h0E, 32'd0, "unused 0x0E");
    check_read(8'h12, 32'd0, "unused 0x12");
    check_read(8'hFF, 32'd0, "unused 0xFF");

    write(ENERGY_FLOOR, 32'hABCD_1234);
    check_read(ENERGY_FLOOR, 32'h0000_1234, "ENERGY_FLOOR");
    if (energy_floor !== 16'h1234) fail("energy_floor output");
    write(LOOP_CONFIG, 32'hFFFF_F9A5);
    check_read(LOOP_CONFIG, 32'h0000_09A5, "LOOP_CONFIG");
    if ({update_shift, proportional_shift, integral_shift} !== 12'h9A5) fail("loop shift outputs");
    write(IRQ_ENABLE, 32'hFFFF_FFFF);
    check_read(IRQ_ENABLE, 32'h1F, "IRQ_ENABLE");
    write(IRQ_ENABLE, 32'h0);
    write(CTRL, 32'hFFFF_FE05);
    check_read(CTRL, 32'h0000_0005, "CTRL");
    if ((channel_enable !== 4'h5) || rate_low_request) fail("CTRL outputs");
    write(CTRL, 32'h0000_0103);
    check_read(CTRL, 32'h0000_0103, "CTRL with rate_low");
    if ((channel_enable !== 4'h3) || !rate_low_request) fail("CTRL outputs with rate_low");
    write(CTRL, 32'h0);

    // Read-only and unused writes are ignored
    write(ID, 32'h0);
    write(STATUS, 32'hFFFF_FFFF);
    write(PERF_LOOP_LAST, 32'hFFFF);
    write(8'h07, 32'hFFFF_FFFF);
    write(8'hFF, 32'hFFFF_FFFF);
    check_read(ID, 32'h4752_4231, "ID after a write");
    check_read(8'h07, 32'd0, "unused after a write");
    check_read(CTRL, 32'd0, "CTRL after unused writes");

    // STATUS follows its inputs
    for (int n = 0; n < 6; n++) begin
      logic [9:0] value;
      value = 10'($urandom);
      {status_channel_searching, status_channel_receiving, status_rate_switch_busy, status_rate_low_active} = value;
      check_read(STATUS, {20'd0, value[9:6], value[5:2], 2'd0, value[1:0]}, "STATUS");
    end
    {status_channel_searching, status_channel_receiving, status_rate_switch_busy, status_rate_low_active} = 10'd0;

    // PERF_LOOP_LAST and PERF_LOOP_MAX
    perf_loop_last = 16'd100;
    pulse(P_PERF, 1);
    perf_loop_last = 16'd300;
    pulse(P_PERF, 1);
    perf_loop_last = 16'd50;
    pulse(P_PERF, 1);
    check_read(PERF_LOOP_LAST, 32'd50, "PERF_LOOP_LAST");
    check_read(PERF_LOOP_MAX, 32'd300, "PERF_LOOP_MAX");
    write(PERF_LOOP_MAX, 32'd0);
    check_read(PERF_LOOP_MAX, 32'd0, "PERF_LOOP_MAX after a write");
    perf_loop_last = 16'd77;
    write_meeting(PERF_LOOP_MAX, 32'd0, P_PERF);
    check_read(PERF_LOOP_MAX, 32'd77, "PERF_LOOP_MAX updated in the cycle of its write");
    write(PERF_LOOP_MAX, 32'd0);
  endtask

  task automatic test_counters();
    for (int p = P_OVERFLOW; p <= P_OUTPUT_STALL; p++) write(counter_address(p), 32'd0);
    for (int p = P_OVERFLOW; p <= P_OUTPUT_STALL; p++) begin
      if (p == P_RATE_SWITCHED) continue;
      pulse(p, 5 + p);
      check_read(counter_address(p), 32'(5 + p), "counter");
      write(counter_address(p), 32'h1234);
      check_read(counter_address(p), 32'd0, "counter after a write");
      write_meeting(counter_address(p), 32'd0, p);
      check_read(counter_address(p), 32'd1, "counter counted in the cycle of its clear");
      write(counter_address(p), 32'd0);
    end

    // Saturation of every counter at once
    @(posedge clock);
    #1;
    pulses = 10'b01_1111_0100;
    repeat (65540) @(posedge clock);
    #1;
    pulses = 10'd0;
    for (int p = P_HEADER_ERROR; p <= P_OUTPUT_STALL; p++) check_read(counter_address(p), 32'hFFFF, "saturated counter");
    check_read(OVERFLOW_COUNT, 32'hFFFF, "saturated OVERFLOW_COUNT");
    pulse(P_ABORT, 3);
    check_read(counter_address(P_ABORT), 32'hFFFF, "counter past saturation");
    for (int p = P_HEADER_ERROR; p <= P_OUTPUT_STALL; p++) write(counter_address(p), 32'd0);
    write(OVERFLOW_COUNT, 32'd0);
    write(EVENT, 32'h1F);
  endtask

  task automatic test_events();
    check_read(EVENT, 32'd0, "EVENT");
    pulse(P_FRAME_DONE, 1);
    pulse(P_RATE_SWITCHED, 2);
    check_read(EVENT, 32'h11, "EVENT set");
    write(EVENT, 32'h01);
    check_read(EVENT, 32'h10, "EVENT after clearing bit 0");
    pulse(P_FRAME_ABORT, 1);
    pulse(P_OVERFLOW, 1);
    check_read(EVENT, 32'h16, "EVENT");
    write(EVENT, 32'h0);
    check_read(EVENT, 32'h16, "EVENT after writing zeros");

    // A set in the cycle of its clear wins
    write_meeting(EVENT, 32'h1F, P_FRAME_DONE);
    check_read(EVENT, 32'h01, "EVENT set in the cycle of its clear");
    write(EVENT, 32'h1F);
    check_read(EVENT, 32'h00, "EVENT cleared");

    // IRQ
    write(IRQ_ENABLE, 32'h02);
    pulse(P_FRAME_DONE, 1);
    wait_host(6);
    if (host_irq !== 1'b0) fail("host_irq high for a masked event");
    pulse(P_FRAME_ABORT, 1);
    wait_host(6);
    if (host_irq !== 1'b1) fail("host_irq low for an enabled event");
    write(EVENT, 32'h02);
    wait_host(6);
    if (host_irq !== 1'b0) fail("host_irq stays high after the clear");
    write(IRQ_ENABLE, 32'h01);
    wait_host(6);
    if (host_irq !== 1'b1) fail("host_irq low after enabling a set event");
    write(IRQ_ENABLE, 32'h00);
    write(EVENT, 32'h1F);
  endtask

  task automatic expect_ctrl(input logic [31:0] data, input bit refused, input logic [31:0] previous);
    logic [31:0] value;
    write(EVENT, 32'h08);
    write(CTRL, data);
    access(1'b0, CTRL, 32'd0, value);
    if (value !== (refused ? previous : (data & 32'h10F)))
      fail($sformatf("CTRL %08h after writing %08h", value, data));
    access(1'b0, EVENT, 32'd0, value);
    if (value[3] !== refused) fail($sformatf("ctrl_refused %0b after writing %08h", value[3], data));
  endtask

  task automatic test_ctrl_refusal();
    expect_ctrl(32'h00F, 0, 32'h0);
    expect_ctrl(32'h10F, 1, 32'h00F);
    expect_ctrl(32'h107, 1, 32'h00F);
    expect_ctrl(32'h103, 0, 32'h00F);
    expect_ctrl(32'h107, 1, 32'h103);
    // The switch to 60 MHz has been requested but the scheduler has not taken it up yet
    expect_ctrl(32'h007, 1, 32'h103);
    status_rate_switch_busy = 1'b1;
    expect_ctrl(32'h007, 1, 32'h103);
    status_rate_low_active = 1'b1;
    status_rate_switch_busy = 1'b0;
    expect_ctrl(32'h00F, 1, 32'h103);
    expect_ctrl(32'h003, 0, 32'h103);
    expect_ctrl(32'h00F, 1, 32'h003);
    status_rate_switch_busy = 1'b1;
    status_rate_low_active = 1'b0;
    expect_ctrl(32'h00F, 1, 32'h003);
    status_rate_switch_busy = 1'b0;
    expect_ctrl(32'h00F, 0, 32'h003);
    expect_ctrl(32'h101, 0, 32'h00F);
    write(CTRL, 32'h0);
    write(EVENT, 32'h1F);
  endtask

  // RESETS
  // host_rst_n alone, asserted at every host cycle of a write: a write that the core performed stays.
  bit performed;
  always @(posedge clock) begin
    if (dut.write_access && (dut.request_address == ENERGY_FLOOR)) performed = 1;
  end

  task automatic test_host_reset();
    logic [31:0] value;
    logic [15:0] previous;
    for (int delay = 0; delay < 28; delay++) begin
      previous = 16'(delay * 3 + 1);
      write(ENERGY_FLOOR, {16'd0, previous});
      write(CTRL, 32'h5);
      performed = 0;
      // The read starts in the first host cycle after the reset ends, when the write has given up.
      fork
        write(ENERGY_FLOOR, 32'hBEEF);
        begin
          #(delay * 5.0 + 1.3);
          host_rst_n = 1'b0;
          #150;
          host_rst_n = 1'b1;
          access(1'b0, ENERGY_FLOOR, 32'd0, value);
        end
      join
      if (value[15:0] !== (performed ? 16'hBEEF : previous))
        fail($sformatf("host reset at %0d: ENERGY_FLOOR %04h, the core %0s the write", delay, value[15:0],
                       performed ? "performed" : "did not perform"));
      if (channel_enable !== 4'h5) fail("host reset changed a core register");
      check_read(CTRL, 32'h5, "CTRL after a host reset");
    end
    write(CTRL, 32'h0);
  endtask

  // host_rst_n after a read of a nonzero word: the host side holds host_rdata after the release until
  // the next capture, although the core's read word still holds the old result.
  task automatic test_read_hold();
    check_read(ID, 32'h4752_4231, "ID before a host reset");
    @(posedge host_clock);
    #2;
    host_rst_n = 1'b0;
    #150;
    host_rst_n = 1'b1;
    wait_host(8);
    check_read(ID, 32'h4752_4231, "ID after a host reset");
  endtask

  // rst_n alone, asserted at every point of a write: an access that the core performed before the
  // reset is undone by it, and one still pending acts afterwards.
  task automatic test_core_reset(input realtime length);
    logic [31:0] value;
    realtime reset_start;
    realtime reset_end;
    for (int delay = 0; delay < 30; delay++) begin
      write(ENERGY_FLOOR, 32'h1111);
      write(CTRL, 32'h6);
      ack_rise_time = 0;
      fork
        write(ENERGY_FLOOR, 32'h2222);
        begin
          #(delay * 4.0 + 0.7);
          reset_start = $realtime;
          rst_n = 1'b0;
          #(length);
          rst_n = 1'b1;
          reset_end = $realtime;
        end
      join
      if (rst_n !== 1'b1) @(posedge rst_n);
      if (ack_rise_time < reset_end) begin
        check_read(ENERGY_FLOOR, 32'd2048, "ENERGY_FLOOR written before rst_n");
      end else begin
        check_read(ENERGY_FLOOR, 32'h2222, "ENERGY_FLOOR written across rst_n");
      end
      check_read(CTRL, 32'h0, "CTRL after rst_n");
    end

    // A request that arrives during the reset, and one in the first host cycle after it
    rst_n = 1'b0;
    #40;
    fork
      write(ENERGY_FLOOR, 32'h3333);
      begin
        #(length);
        rst_n = 1'b1;
        reset_end = $realtime;
      end
    join
    if (ack_rise_time < reset_end) fail("request during rst_n acknowledged early");
    check_read(ENERGY_FLOOR, 32'h3333, "ENERGY_FLOOR written during rst_n");
    rst_n = 1'b0;
    #(length);
    rst_n = 1'b1;
    check_read(ENERGY_FLOOR, 32'd2048, "first access after rst_n");
  endtask

  task automatic test_both_resets();
    write(CTRL, 32'h9);
    fork
      write(IRQ_ENABLE, 32'h3);
      begin
        #13;
        rst_n = 1'b0;
        host_rst_n = 1'b0;
        #250;
        host_rst_n = 1'b1;
        rst_n = 1'b1;
      end
    join
    @(posedge host_clock);
    check_reset_values();
  endtask

  // RESET SKEW
  // Zero-delay simulation clears every register of a reset at one instant. In silicon each register
  // takes its reset through its own path, so the bench gives every bit that the host reset clears and
  // the core reads its own delay before the core sees the clear.
  localparam int SKEW_MOST_PS = 3000;

  event        host_reset_skew;
  logic        held_request;
  logic        held_write;
  logic [7:0]  held_address;
  logic [15:0] held_data;
  real         request_skew;
  real         write_skew;
  real         address_skew [8];
  real         data_skew [16];

  function automatic real skew();
    return real'($urandom_range(SKEW_MOST_PS)) / 1000.0;
  endfunction

  initial forever begin
    @(host_reset_skew);
    force dut.request = held_request;
    #(request_skew);
    release dut.request;
  end

  initial forever begin
    @(host_reset_skew);
    force dut.request_write = held_write;
    #(write_skew);
    release dut.request_write;
  end

  for (genvar b = 0; b < 8; b++) begin : g_address_skew
    initial forever begin
      @(host_reset_skew);
      force dut.request_address[b] = held_address[b];
      #(address_skew[b]);
      release dut.request_address[b];
    end
  end

  for (genvar b = 0; b < 16; b++) begin : g_data_skew
    initial forever begin
      @(host_reset_skew);
      force dut.request_data[b] = held_data[b];
      #(data_skew[b]);
      release dut.request_data[b];
    end
  end

  task automatic skewed_host_reset();
    held_request = dut.request;
    held_write = dut.request_write;
    held_address = dut.request_address;
    held_data = dut.request_data;
    request_skew = skew();
    write_skew = skew();
    foreach (address_skew[b]) address_skew[b] = skew();
    foreach (data_skew[b]) data_skew[b] = skew();
    -> host_reset_skew;
    host_rst_n = 1'b0;
  endtask

  // Every register that a host access can change, and a state in which a wrong write shows
  localparam int WATCHED = 13;
  localparam logic [7:0] WATCHED_ADDRESS [WATCHED] = '{
    8'h01, 8'h03, 8'h04, 8'h05, 8'h06, 8'h08, 8'h09, 8'h0A, 8'h0B, 8'h0C, 8'h0D, 8'h10, 8'h11
  };
  logic [31:0] baseline [WATCHED];

  task automatic set_baseline();
    write(CTRL, 32'h005);
    write(IRQ_ENABLE, 32'h0A);
    write(ENERGY_FLOOR, 32'h1234);
    write(LOOP_CONFIG, 32'h9A5);
    write(EVENT, 32'h1F);
    for (int p = P_HEADER_ERROR; p <= P_OUTPUT_STALL; p++) write(counter_address(p), 32'd0);
    write(OVERFLOW_COUNT, 32'd0);
    pulse(P_FRAME_DONE, 1);
    pulse(P_OVERFLOW, 2);
    pulse(P_RATE_SWITCHED, 1);
    for (int p = P_HEADER_ERROR; p <= P_OUTPUT_STALL; p++) pulse(p, p - 1);
    perf_loop_last = 16'd700;
    write(PERF_LOOP_MAX, 32'd0);
    pulse(P_PERF, 1);
    for (int w = 0; w < WATCHED; w++) access(1'b0, WATCHED_ADDRESS[w], 32'd0, baseline[w]);
  endtask

  // A skewed host reset at every point of the core access, in writes of ENERGY_FLOOR, EVENT and two counters
  localparam int SKEWED_WRITES = 4;
  localparam logic [7:0] SKEWED_ADDRESS [SKEWED_WRITES] = '{ENERGY_FLOOR, EVENT, 8'h0B, 8'h0D};
  localparam logic [31:0] SKEWED_DATA [SKEWED_WRITES] = '{32'h0800, 32'h01, 32'h0, 32'h0};
  localparam logic [31:0] SKEWED_RESULT [SKEWED_WRITES] = '{32'h0800, 32'h14, 32'h0, 32'h0};

  task automatic test_host_reset_skew();
    int wrong;
    int trials;
    wrong = 0;
    trials = 0;
    set_baseline();
    for (int k = 0; k < SKEWED_WRITES; k++) begin
      // From the core edge that first samples the request to just past the access edge two cycles
      // later, in 250 ps steps
      for (real offset = 0.0; offset < 4.0 * core_half_period + 1.0; offset += 0.25) begin
        logic [31:0] value;
        bit changed;
        trials++;
        fork
          write(SKEWED_ADDRESS[k], SKEWED_DATA[k]);
          begin
            @(posedge dut.request);
            @(posedge clock);
            #(offset);
            skewed_host_reset();
            #150;
            host_rst_n = 1'b1;
          end
        join
        changed = 0;
        for (int w = 0; w < WATCHED; w++) begin
          access(1'b0, WATCHED_ADDRESS[w], 32'd0, value);
          if (value !== baseline[w] && !(WATCHED_ADDRESS[w] == SKEWED_ADDRESS[k] && value === SKEWED_RESULT[k])) begin
            fail($sformatf("host reset %0.2f ns after the first core edge of a write of %08h to 0x%02h: %0s",
                           offset, SKEWED_DATA[k], SKEWED_ADDRESS[k],
                           $sformatf("0x%02h reads %08h, was %08h", WATCHED_ADDRESS[w], value, baseline[w])));
            wrong++;
          end
          if (value !== baseline[w]) changed = 1;
        end
        if (changed) set_baseline();
      end
    end
    $display("host reset skew: %0d writes, %0d wrong registers", trials, wrong);
  endtask

  // Core reset within the setup window of the host edge that completes a read. The host side's
  // registers that read the acknowledge or the read word take the edge each on its own side of the
  // reset: the bench lets the edge act, then puts back in each such register, at random, the value
  // that it would have taken had the reset come first. A register whose input the reset does not
  // change keeps the edge's value.
  bit core_reset_armed = 0;
  event core_reset_done;
  logic [1:0]  edge_state;
  logic        edge_request;
  logic        edge_host_ack;
  logic [31:0] edge_host_rdata;
  logic        edge_acknowledge_sync;
  logic        edge_acknowledge_cleared;
  logic        edge_acknowledge;
  logic [31:0] edge_read_data;
  string       split;
  int          resynchronizer_splits = 0;

  always @(posedge host_clock) begin
    edge_state = dut.host_side.state;
    edge_request = dut.host_side.request;
    edge_host_ack = dut.host_side.host_ack;
    edge_host_rdata = dut.host_side.host_rdata;
    edge_acknowledge_sync = dut.host_side.acknowledge_sync;
    edge_acknowledge_cleared = dut.host_side.acknowledge_cleared;
    edge_acknowledge = dut.acknowledge;
    edge_read_data = dut.read_data;
  end

  always @(posedge host_ack) begin
    if (core_reset_armed) begin
      core_reset_armed = 0;
      #0.05;
      rst_n = 1'b0;
      #0.01;
      split = "";
      // Within a wait state a low acknowledge leaves every register as it was before the edge.
      if (dut.host_side.acknowledge_sync !== edge_acknowledge_sync) begin
        if ($urandom_range(1)) begin
          dut.host_side.state[0] = edge_state[0];
          split = {split, " state[0]"};
        end
        if ($urandom_range(1)) begin
          dut.host_side.state[1] = edge_state[1];
          split = {split, " state[1]"};
        end
        if ($urandom_range(1)) begin
          dut.host_side.request = edge_request;
          split = {split, " request"};
        end
        if ($urandom_range(1)) begin
          dut.host_side.host_ack = edge_host_ack;
          split = {split, " host_ack"};
        end
        if ($urandom_range(1)) begin
          dut.host_side.host_rdata = edge_host_rdata;
          split = {split, " host_rdata"};
        end
      end
      if (dut.host_side.host_rdata !== edge_host_rdata) begin
        for (int b = 0; b < 32; b++) begin
          if (dut.read_data[b] !== edge_read_data[b] && $urandom_range(1)) begin
            dut.host_side.host_rdata[b] = dut.read_data[b];
            split = {split, $sformatf(" host_rdata[%0d]", b)};
          end
        end
      end
      if (dut.acknowledge !== edge_acknowledge && $urandom_range(1)) begin
        dut.host_side.acknowledge_synchronizer.stage0 = dut.acknowledge;
        split = {split, " acknowledge stage 0"};
      end
      if (dut.host_side.acknowledge_cleared !== edge_acknowledge_cleared && $urandom_range(1)) begin
        dut.host_side.acknowledge_resynchronizer.stage0 = dut.host_side.acknowledge_cleared;
        split = {split, " acknowledge resynchronizer stage 0"};
        resynchronizer_splits++;
      end
      #250;
      rst_n = 1'b1;
      -> core_reset_done;
    end
  end

  task automatic test_core_reset_skew(input int trials);
    int hung;
    hung = 0;
    for (int trial = 0; trial < trials; trial++) begin
      logic [31:0] value;
      int          errors_before;
      write(ENERGY_FLOOR, 32'h1234);
      errors_before = errors;
      core_reset_armed = 1;
      fork
        access(1'b0, ENERGY_FLOOR, 32'd0, value);
        @(core_reset_done);
      join
      if (value !== 32'h1234 && value !== 32'h0800)
        fail($sformatf("read across rst_n returned %08h, registers taken:%0s", value, split));

      // Later requests must all complete.
      check_read(ENERGY_FLOOR, 32'h0800, "ENERGY_FLOOR after rst_n");
      write(ENERGY_FLOOR, 32'h4321);
      check_read(ENERGY_FLOOR, 32'h4321, "ENERGY_FLOOR written after rst_n");
      if (errors != errors_before) begin
        hung++;
        $display("core reset skew, trial %0d: registers taken before the reset:%0s", trial, split);
        // Only a host reset ends a stuck handshake.
        @(posedge host_clock);
        #2;
        host_rst_n = 1'b0;
        #150;
        host_rst_n = 1'b1;
        wait_host(2);
      end
    end
    $display("core reset skew: %0d reads, %0d with a failed handshake or read, %0d resynchronizer splits so far",
             trials, hung, resynchronizer_splits);
  endtask

  task automatic run_suite();
    test_registers();
    test_events();
    test_counters();
    test_ctrl_refusal();
    test_host_reset();
    test_read_hold();
    test_core_reset(250);
    test_both_resets();
  endtask

  task automatic run_skew();
    test_host_reset_skew();
    test_core_reset_skew(40);
  endtask

  // Both resets are low from time zero, without a falling edge, as at power-up in a two-state simulator.
  initial begin
    rst_n = 1'b0;
    host_rst_n = 1'b0;
    #300;
    rst_n = 1'b1;
    host_rst_n = 1'b1;
    #100;
    run_suite();
    $display("8.333 ns core clock: host_ack after %0d to %0d host cycles, whole access %0d to %0d",
             ack_cycles_least, ack_cycles_most, access_cycles_least, access_cycles_most);
    run_skew();
    ack_cycles_least = 1000;
    ack_cycles_most = 0;
    access_cycles_least = 1000;
    access_cycles_most = 0;

    // func_lo period
    core_half_period = 8.3335;
    rst_n = 1'b0;
    #250;
    rst_n = 1'b1;
    #100;
    run_suite();
    $display("16.667 ns core clock: host_ack after %0d to %0d host cycles, whole access %0d to %0d",
             ack_cycles_least, ack_cycles_most, access_cycles_least, access_cycles_most);
    run_skew();

    if (errors == 0) $display("UNIT PASS");
    else $display("UNIT FAIL");
    $finish;
  end

endmodule
