`timescale 1ns/100fs

module geode_pulse_meter #(
  parameter string NAME = "clock"
) (
  input logic       clock,
  input logic [2:0] window
);

  // One entry for each window of the run: before the switch down, the switch down, at 60 MHz, the
  // switch up and after it.
  realtime last_edge = 0.0;
  realtime shortest_high [5];
  realtime shortest_low [5];
  realtime longest_high [5];
  realtime longest_low [5];
  int      phases [5];
  int      unknowns = 0;
  bit      started = 0;
  realtime width;

  initial
    for (int w = 0; w < 5; w++) begin
      shortest_high[w] = 1.0e9;
      shortest_low[w] = 1.0e9;
      longest_high[w] = 0.0;
      longest_low[w] = 0.0;
      phases[w] = 0;
    end

  // Every phase inside a switch window is printed, the others are only counted.
  always @(clock) begin
    if (window != 3'd7) begin
      if ($isunknown(clock)) begin
        unknowns++;
        started = 0;
      end else begin
        if (started) begin
          width = $realtime - last_edge;
          if (clock == 1'b0) begin
            if (width < shortest_high[window]) shortest_high[window] = width;
            if (width > longest_high[window]) longest_high[window] = width;
          end else begin
            if (width < shortest_low[window]) shortest_low[window] = width;
            if (width > longest_low[window]) longest_low[window] = width;
          end
          phases[window]++;
          if (window == 3'd1 || window == 3'd3)
            $display("phase %s %s %.1f ps ending at %.3f ns", NAME, clock ? "low" : "high", 1000.0 * width,
                     $realtime);
        end
        started = 1;
      end
      last_edge = $realtime;
    end
  end

  task automatic report();
    for (int w = 0; w < 5; w++)
      $display("meter %s window %0d phases %0d high %.1f to %.1f ps low %.1f to %.1f ps unknown %0d", NAME, w,
               phases[w], 1000.0 * shortest_high[w], 1000.0 * longest_high[w], 1000.0 * shortest_low[w],
               1000.0 * longest_low[w], unknowns);
  endtask

endmodule

module geode_rate_switch_tb;
  import geode_tb_pkg::*;

  // CASES
  // Channels 0 and 1 stay up and each receives one frame across both switches. Channels 2 and 3
  // are receiving when they are disabled, so their frames end before their first byte.
  localparam int CASE_STAY0 = 0;
  localparam int CASE_STAY1 = 1;
  localparam int CASE_DROP2 = 2;
  localparam int CASE_DROP3 = 3;

  // CLOCKS
  // clk_lo rises with every other rising edge of clk_hi, as the PLL dividers deliver them.
  logic clk_hi = 1'b0;
  logic clk_lo = 1'b0;
  logic host_clk = 1'b0;
  logic afe_clk;
  realtime afe_phase = 7.0;
  realtime host_phase = 3.0;

  initial begin
    #5.0;
    forever begin
      clk_hi = 1'b1;
      clk_lo = 1'b1;
      #4.1665;
      clk_hi = 1'b0;
      #4.1665;
      clk_hi = 1'b1;
      clk_lo = 1'b0;
      #4.1665;
      clk_hi = 1'b0;
      #4.1665;
    end
  end

  initial begin
    #5.0;
    #(host_phase);
    forever #10.0 host_clk = ~host_clk;
  end

  // DESIGN
  logic        rst_n = 1'b1;
  logic        afe_rst_n = 1'b1;
  logic        host_rst_n = 1'b1;
  logic        afe_valid;
  logic [1:0]  afe_chan;
  logic [63:0] afe_data;
  logic        mac_clk;
  logic        mac_valid;
  logic        mac_ready;
  logic [7:0]  mac_data;
  logic [1:0]  mac_chan;
  logic        mac_first;
  logic        mac_last;
  logic        mac_error;
  logic        host_req;
  logic        host_we;
  logic [7:0]  host_addr;
  logic [31:0] host_wdata;
  logic        host_ack;
  logic [31:0] host_rdata;
  logic        host_irq;

  geode_rxbb dut (
    .clk_hi     (clk_hi),
    .clk_lo     (clk_lo),
    .scan_clk   (1'b0),
    .afe_clk    (afe_clk),
    .host_clk   (host_clk),
    .rst_n      (rst_n),
    .afe_rst_n  (afe_rst_n),
    .host_rst_n (host_rst_n),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (8'd0),
    .scan_out   (),
    .afe_valid  (afe_valid),
    .afe_chan   (afe_chan),
    .afe_data   (afe_data),
    .mac_clk    (mac_clk),
    .mac_valid  (mac_valid),
    .mac_ready  (mac_ready),
    .mac_data   (mac_data),
    .mac_chan   (mac_chan),
    .mac_first  (mac_first),
    .mac_last   (mac_last),
    .mac_error  (mac_error),
    .host_req   (host_req),
    .host_we    (host_we),
    .host_addr  (host_addr),
    .host_wdata (host_wdata),
    .host_ack   (host_ack),
    .host_rdata (host_rdata),
    .host_irq   (host_irq)
  );

  geode_tb_channelizer u_channelizer (
    .phase     (afe_phase),
    .afe_clk   (afe_clk),
    .afe_valid (afe_valid),
    .afe_chan  (afe_chan),
    .afe_data  (afe_data)
  );

  geode_tb_mac u_mac (
    .mac_clk   (mac_clk),
    .rst_n     (rst_n),
    .mac_valid (mac_valid),
    .mac_data  (mac_data),
    .mac_chan  (mac_chan),
    .mac_first (mac_first),
    .mac_last  (mac_last),
    .mac_error (mac_error),
    .mac_ready (mac_ready)
  );

  geode_tb_host u_host (
    .host_clk   (host_clk),
    .host_rst_n (host_rst_n),
    .rst_n      (rst_n),
    .host_req   (host_req),
    .host_we    (host_we),
    .host_addr  (host_addr),
    .host_wdata (host_wdata),
    .host_ack   (host_ack),
    .host_rdata (host_rdata),
    .host_irq   (host_irq)
  );

  // PROBES
  // probe.svh, written from the database, holds a pulse meter for each probed clock pin and the
  // sample count registers of the ring controller. The RTL run reads the counts by their RTL names
  // and has no pin to probe.
  logic [2:0]  window = 3'd7;

  geode_pulse_meter #(.NAME("mac_clk")) mac_clock_meter (.clock(mac_clk), .window(window));

  realtime mac_rise = 0.0;
  realtime mac_period = 0.0;

  always @(posedge mac_clk) begin
    mac_period = $realtime - mac_rise;
    mac_rise = $realtime;
  end
`ifdef RTL_RUN
  `include "rate_switch_rtl.svh"
`else
  `include "probe.svh"
`endif

  function automatic int ring_count(int channel);
    case (channel)
      0: return ring_count_0;
      1: return ring_count_1;
      2: return ring_count_2;
      default: return ring_count_3;
    endcase
  endfunction

  // SAMPLES ON THE BUS
  // A word counts at the afe_clk edge that takes it. The backlog is the number of words sent and not
  // yet in a ring.
  int sent [4] = '{0, 0, 0, 0};
  int largest_backlog [4] = '{0, 0, 0, 0};

  always @(posedge afe_clk)
    if (afe_valid === 1'b1) begin
      sent[afe_chan]++;
      for (int c = 0; c < 4; c++)
        if (sent[c] - ring_count(c) > largest_backlog[c])
          largest_backlog[c] = sent[c] - ring_count(c);
    end

  // REGISTER ACCESS
  task automatic check_register(input logic [7:0] address, input logic [31:0] expected,
                                input logic [31:0] mask, input string what);
    logic [31:0] value;
    u_host.read(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s: register 0x%02h reads 0x%08h, expected 0x%08h (mask 0x%08h)", what, address,
                     value, expected, mask));
  endtask

  task automatic wait_register(input logic [7:0] address, input logic [31:0] expected, input logic [31:0] mask,
                               input realtime limit_us, input string what);
    logic [31:0] value;
    realtime deadline;
    deadline = $realtime + limit_us * 1000.0;
    forever begin
      u_host.read(address, value);
      if ((value & mask) === (expected & mask))
        break;
      if ($realtime > deadline) begin
        fail($sformatf("%s: register 0x%02h still reads 0x%08h after %.0f us, expected 0x%08h (mask 0x%08h)",
                       what, address, value, limit_us, expected, mask));
        break;
      end
    end
  endtask

  task automatic wait_index(input int index);
    while (u_channelizer.index < index)
      @(posedge afe_clk);
  endtask

  // RATE SWITCH
  // The request goes in one CTRL write with the two channels that stay up. STATUS shows the switch
  // busy until the new leg runs, and EVENT.rate_switched follows. The switch waits for the job in
  // flight, which takes about 41 us at 60 MHz.
  task automatic switch_rate(input bit rate_low, input logic [2:0] switch_window, input logic [2:0] after_window);
    logic [31:0] status;
    realtime requested;
    window = switch_window;
    requested = $realtime;
    u_host.write(ADDR_CTRL, rate_low ? (CTRL_RATE_LOW | 32'h3) : 32'h3);
    u_host.read(ADDR_STATUS, status);
    $display("STATUS 0x%08h after the request for rate_low %0d", status, rate_low);
    wait_register(ADDR_STATUS, {31'd0, rate_low}, 32'h3, 100.0, "STATUS at the end of the switch");
    $display("rate_low_active %0d %.3f us after the request", rate_low, ($realtime - requested) / 1000.0);
    check_register(ADDR_EVENT, 32'h1 << EVENT_RATE_SWITCHED,
                   32'h1 << EVENT_RATE_SWITCHED | 32'h1 << EVENT_OVERFLOW | 32'h1 << EVENT_CTRL_REFUSED,
                   "EVENT after the switch");
    u_host.write(ADDR_EVENT, 32'h1f);
    check_register(ADDR_STATUS, {31'h0000_0018, rate_low}, 32'h0000_0ff3, "STATUS with channels 0 and 1 receiving");
    window = after_window;
    if (mac_period < (rate_low ? 16.5 : 8.25) || mac_period > (rate_low ? 16.84 : 8.42))
      fail($sformatf("mac_clk period is %.3f ns after the switch to rate_low %0d", mac_period, rate_low));
  endtask

  // FRAMES
  // Icarus returns wrong counts from $countones of an expression (the XOR of two equal bytes can
  // count 3), so the differing bits are counted one at a time. An unknown bit counts as differing.
  function automatic int bits_apart(logic [7:0] received, logic [7:0] expected);
    int count = 0;
    for (int b = 0; b < 8; b++)
      if (received[b] !== expected[b])
        count++;
    return count;
  endfunction

  function automatic void check_frame(int channel, int id);
    int errors_seen = 0;
    int length = u_channelizer.case_length[id];
    if (u_mac.records[channel] != 1 || u_mac.record_status[channel][0] != RECORD_COMPLETE) begin
      fail($sformatf("channel %0d: %0d frames at the MAC, expected one complete frame of %s", channel,
                     u_mac.records[channel], u_channelizer.case_name[id]));
      return;
    end
    if (u_mac.record_length[channel][0] != length) begin
      fail($sformatf("channel %0d: %0d bytes, expected %0d", channel, u_mac.record_length[channel][0], length));
      return;
    end
    // The bytes must be exactly those that the reference model decodes from the case.
    for (int k = 0; k < length; k++)
      errors_seen += bits_apart(u_mac.record_byte[channel][0][k], u_channelizer.expected_byte(id, k));
    $display("frame channel %0d %s bytes %0d bits apart from the model %0d", channel, u_channelizer.case_name[id],
             length, errors_seen);
    if (errors_seen != 0)
      fail($sformatf("channel %0d: %0d bits of %s differ from the model", channel, errors_seen,
                     u_channelizer.case_name[id]));
  endfunction

  // RUN
  // The frames start 400 samples into their STF, so that the search begins with 240 STF samples left
  // and the run stays under a millisecond.
  int stf = -400;
  string stay0_case = "mcs3_pad2";
  string stay1_case = "mcs3_pad2";
  string drop2_case = "ch0";
  string drop3_case = "ch2";

  // With +drop_idle, channels 2 and 3 are enabled and disabled as usual but carry only noise.
  bit drop_idle = 0;

  initial begin
    keep_going = 1;
    void'($value$plusargs("stf=%d", stf));
    void'($value$plusargs("stay0=%s", stay0_case));
    void'($value$plusargs("stay1=%s", stay1_case));
    void'($value$plusargs("drop2=%s", drop2_case));
    void'($value$plusargs("drop3=%s", drop3_case));
    drop_idle = $test$plusargs("drop_idle");
    u_channelizer.load(CASE_STAY0, stay0_case);
    u_channelizer.load(CASE_STAY1, stay1_case);
    u_channelizer.load(CASE_DROP2, drop2_case);
    u_channelizer.load(CASE_DROP3, drop3_case);

    // reset and four channels searching at 120 MHz
    #2.0;
    rst_n = 1'b0;
    afe_rst_n = 1'b0;
    host_rst_n = 1'b0;
    #400.0;
    rst_n = 1'b1;
    afe_rst_n = 1'b1;
    host_rst_n = 1'b1;
    u_mac.armed = 1;
    u_host.armed = 1;
    #600.0;
    check_register(ADDR_ID, ID_VALUE, 32'hffff_ffff, "ID");
    u_host.write(ADDR_CTRL, 32'hf);
    for (int c = 0; c < 4; c++) begin
      u_channelizer.channel_on[c] = 1;
      if (c < 2 || !drop_idle)
        u_channelizer.place(c, c, stf - u_channelizer.case_stf[c]);
    end
    u_channelizer.running = 1;
    window = 3'd0;

    // four channels receiving, then two disabled and a refused request
    wait_index(stf + 600);
    if (drop_idle) begin
      wait_register(ADDR_STATUS, 32'h0000_0c30, 32'h0000_0ff3, 200.0, "STATUS with channels 0 and 1 receiving");
      $display("two channels receiving and two searching at stream index %0d", u_channelizer.index);
    end else begin
      wait_register(ADDR_STATUS, 32'h0000_00f0, 32'h0000_0ff3, 200.0, "STATUS with four channels receiving");
      $display("four channels receiving at stream index %0d", u_channelizer.index);
    end
    u_host.write(ADDR_CTRL, CTRL_RATE_LOW | 32'hf);
    check_register(ADDR_CTRL, 32'h00f, 32'h10f, "CTRL after a rate_low request with four channels");
    check_register(ADDR_EVENT, 32'h1 << EVENT_CTRL_REFUSED, 32'h1f, "EVENT after the refused request");
    u_host.write(ADDR_EVENT, 32'h1f);
    u_host.write(ADDR_CTRL, 32'h3);
    wait_register(ADDR_STATUS, 32'h0000_0030, 32'h0000_0ff3, 20.0, "STATUS after channels 2 and 3 were disabled");

    // switch down, and the LTF and PHR jobs at 60 MHz
    switch_rate(1'b1, 3'd1, 3'd2);
    if ($test$plusargs("down_only")) begin
      window = 3'd7;
      mac_clock_meter.report();
      report_probes();
      $display("simulated %.1f us, bench errors %0d, stopped after the switch down", $realtime / 1000.0, errors);
      $display("done");
      $finish;
    end
    wait_index(stf + 640 + 880);
    check_register(ADDR_STATUS, 32'h0000_0031, 32'h0000_0ff3, "STATUS before the switch up");

    // switch up, and the PSDU jobs at 120 MHz
    switch_rate(1'b0, 3'd3, 3'd4);
    while (u_mac.closed[0] < 1 || u_mac.closed[1] < 1) begin
      if (u_channelizer.index > stf + 640 + 1440 + 160 * u_channelizer.case_symbols[CASE_STAY1]) begin
        fail($sformatf("frames missing at the MAC by stream index %0d", u_channelizer.index));
        break;
      end
      @(posedge afe_clk);
    end
    window = 3'd7;

    // bus stopped, rings drained
    u_channelizer.running = 0;
    #3000.0;
    for (int c = 0; c < 4; c++) begin
      $display("samples channel %0d sent %0d written %0d largest backlog %0d", c, sent[c], ring_count(c),
               largest_backlog[c]);
      if (ring_count(c) != sent[c])
        fail($sformatf("channel %0d: %0d samples sent, %0d written to its ring", c, sent[c], ring_count(c)));
    end
    for (int c = 0; c < 2; c++)
      check_frame(c, c);
    for (int c = 2; c < 4; c++)
      if (u_mac.records[c] != 0)
        fail($sformatf("channel %0d: %0d frames at the MAC after it was disabled", c, u_mac.records[c]));
    check_register(ADDR_OVERFLOW_COUNT, 32'h0, 32'hffff, "OVERFLOW_COUNT");
    check_register(ADDR_FRAME_COUNT, 32'h2, 32'hffff, "FRAME_COUNT");
    check_register(ADDR_ABORT_COUNT, drop_idle ? 32'h0 : 32'h2, 32'hffff, "ABORT_COUNT");
    check_register(ADDR_HEADER_ERROR_COUNT, 32'h0, 32'hffff, "HEADER_ERROR_COUNT");
    check_register(ADDR_OVERRUN_COUNT, 32'h0, 32'hffff, "OVERRUN_COUNT");
    check_register(ADDR_OUTPUT_STALL_COUNT, 32'h0, 32'hffff, "OUTPUT_STALL_COUNT");
    check_register(ADDR_EVENT, 32'h1 << EVENT_FRAME_DONE, 32'h1 << EVENT_FRAME_DONE | 32'h1 << EVENT_OVERFLOW,
                   "EVENT at the end");

    mac_clock_meter.report();
    report_probes();
    $display("simulated %.1f us, bench errors %0d", $realtime / 1000.0, errors);
    $display("done");
    $finish;
  end

  // PROGRESS
  initial
    forever begin
      #100000.0;
      $display("progress %.0f us, stream index %0d", $realtime / 1000.0, u_channelizer.index);
      $fflush();
    end

  // WATCHDOG
  initial begin
    #3.0e6;
    fail("watchdog: the run is still going after 3 ms");
    $display("done");
    $finish;
  end

endmodule
