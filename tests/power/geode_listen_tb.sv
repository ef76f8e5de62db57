module geode_listen_tb;
  import geode_tb_pkg::*;

  // WINDOW
  // The window holds 272 sample periods. It opens once every enabled channel has searched for
  // 96 samples after the last configuration step, 32 until P and R hold full window sums and 64
  // more for the plateau that arms a channel.
  localparam realtime WINDOW_NS = 204000.0;
  localparam int START_SAMPLES = 96;
  localparam realtime SAMPLE_NS = 750.0;

  // An injected frame starts its STF 500 samples ahead of the window, so that its STF ends and
  // its detection falls about 140 samples into the window.
  localparam int FRAME_LEAD = 500;

  localparam logic [31:0] EVENT_ALL = 32'h1f;
  localparam logic [31:0] STATUS_MASK = 32'h0000_0ff3;

  // CLOCKS AND RESETS
  logic clk_hi = 1'b0;
  logic clk_lo = 1'b0;
  logic afe_clk;
  logic host_clk = 1'b0;
  logic rst_n = 1'b1;
  logic afe_rst_n = 1'b1;
  logic host_rst_n = 1'b1;
  realtime afe_phase = 0;
  realtime host_phase = 0;

  // clk_lo rises with every other rising edge of clk_hi, as the PLL dividers deliver them, so
  // its period is exactly twice that of clk_hi, 16.666 ns at the 1 ps resolution.
  localparam realtime HI_HIGH_NS = 4.167;
  localparam realtime HI_LOW_NS = 4.166;
  localparam realtime HI_PERIOD_NS = HI_HIGH_NS + HI_LOW_NS;

  initial begin
    #5.0;
    forever begin
      clk_hi = 1'b1;
      clk_lo = ~clk_lo;
      #(HI_HIGH_NS);
      clk_hi = 1'b0;
      #(HI_LOW_NS);
    end
  end

  // scan_clk stays low, as it does in the collector outside test.
  initial begin
    #5.0;
    #(host_phase);
    forever #10.0 host_clk = ~host_clk;
  end

  // DESIGN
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
  logic [7:0]  scan_out;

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
    .scan_out   (scan_out),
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

  geode_listen_channelizer u_channelizer (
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

  // WATCHDOG
  realtime watchdog_ns = 1.0e6;

  initial begin
    forever begin
      #10000.0;
      if ($realtime > watchdog_ns) begin
        fail($sformatf("watchdog: the run is still going after %.0f us", watchdog_ns / 1000.0));
        finish_run();
      end
    end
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
      #2000.0;
    end
  endtask

  // Every counter, and PERF_LOOP_LAST, which stays zero until the first job of any channel ends.
  task automatic check_quiet(input string when);
    check_register(ADDR_FRAME_COUNT, 32'h0, 32'hffff, {"frame: FRAME_COUNT ", when});
    check_register(ADDR_ABORT_COUNT, 32'h0, 32'hffff, {"frame: ABORT_COUNT ", when});
    check_register(ADDR_HEADER_ERROR_COUNT, 32'h0, 32'hffff, {"frame: HEADER_ERROR_COUNT ", when});
    check_register(ADDR_OVERRUN_COUNT, 32'h0, 32'hffff, {"frame: OVERRUN_COUNT ", when});
    check_register(ADDR_OUTPUT_STALL_COUNT, 32'h0, 32'hffff, {"frame: OUTPUT_STALL_COUNT ", when});
    check_register(ADDR_PERF_LOOP_LAST, 32'h0, 32'hffff, {"frame: PERF_LOOP_LAST, no job ended, ", when});
    check_register(ADDR_OVERFLOW_COUNT, 32'h0, 32'hffff, {"overflow: OVERFLOW_COUNT ", when});
  endtask

  // RESETS
  // The resets fall at 2 ns, ahead of the first clock edge, and last 400 ns, longer than the
  // minimum of each.
  task automatic start_up();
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
    #1000.0;
    check_register(ADDR_ID, ID_VALUE, 32'hffff_ffff, "ID");
  endtask

  task automatic wait_index(input int index);
    while (u_channelizer.index < index)
      @(posedge afe_clk);
  endtask

  // MONITORS
  // In the window the register port must stay idle, host_irq low with every EVENT bit enabled,
  // and the MAC stream without an entry. mac_clk is timed at every rising edge.
  bit in_window = 0;
  int mac_edges = 0;
  realtime last_mac_rise = 0;
  realtime shortest_mac_period = 1.0e9;
  realtime longest_mac_period = 0;

  always @(posedge host_req)
    if (in_window)
      fail("idle: a register request in the window");

  always @(posedge host_irq)
    if (in_window)
      fail("event: host_irq rose in the window, with every EVENT bit enabled");

  always @(posedge mac_valid)
    if (in_window)
      fail($sformatf("frame: a byte of channel %0d offered at the MAC in the window", mac_chan));

  always @(posedge mac_clk)
    if (in_window) begin
      if (mac_edges > 0) begin
        if ($realtime - last_mac_rise < shortest_mac_period)
          shortest_mac_period = $realtime - last_mac_rise;
        if ($realtime - last_mac_rise > longest_mac_period)
          longest_mac_period = $realtime - last_mac_rise;
      end
      last_mac_rise = $realtime;
      mac_edges++;
    end

  // RUN
  string listen = "";
  string frame_name = "";
  bit rate_switch = 1;
  logic [3:0] channels;
  bit rate_low;
  int unsigned seed = 0;

  task automatic configure();
    clear_and_enable_events();
    u_host.write(ADDR_CTRL, 32'(channels));
    if (rate_low && rate_switch) begin
      u_host.write(ADDR_CTRL, CTRL_RATE_LOW | 32'(channels));
      wait_register(ADDR_STATUS, 32'h1, 32'h3, 50.0, "rate: STATUS after the switch to 60 MHz");
      check_register(ADDR_EVENT, 32'h1 << EVENT_RATE_SWITCHED, EVENT_ALL, "rate: EVENT after the switch");
    end
    clear_and_enable_events();
    check_register(ADDR_EVENT, 32'h0, EVENT_ALL, "event: EVENT before the window");
    check_register(ADDR_CTRL, {23'd0, rate_low, 4'd0, channels}, 32'h10f, "rate: CTRL before the window");
  endtask

  task automatic clear_and_enable_events();
    u_host.write(ADDR_EVENT, EVENT_ALL);
    u_host.write(ADDR_IRQ_ENABLE, EVENT_ALL);
  endtask

  // Both the channels' search and the rate show in STATUS.
  function automatic logic [31:0] listening_status();
    return {20'd0, channels, 4'd0, 3'd0, rate_low};
  endfunction

  task automatic check_mac_clock();
    realtime period = rate_low ? 2.0 * HI_PERIOD_NS : HI_PERIOD_NS;
    int expected = int'(WINDOW_NS / period);
    $display("mac_clk in the window: %0d rising edges, period %.3f to %.3f ns", mac_edges, shortest_mac_period,
             longest_mac_period);
    if (shortest_mac_period < 0.99 * period || longest_mac_period > 1.01 * period)
      fail($sformatf("rate: mac_clk period of %.3f to %.3f ns in the window, expected %.3f ns", shortest_mac_period,
                     longest_mac_period, period));
    if (mac_edges < expected - 2 || mac_edges > expected + 2)
      fail($sformatf("rate: %0d mac_clk rising edges in the window, expected %0d", mac_edges, expected));
  endtask

  task automatic check_samples();
    int expected = int'(WINDOW_NS / SAMPLE_NS);
    real rms;
    for (int c = 0; c < 4; c++) begin
      rms = u_channelizer.measured_rms(c);
      $display("channel %0d in the window: %0d words, per-component RMS %.1f", c, u_channelizer.words[c], rms);
      if (channels[c] && (u_channelizer.words[c] < expected - 1 || u_channelizer.words[c] > expected + 1))
        fail($sformatf("samples: channel %0d got %0d words in the window, expected %0d", c, u_channelizer.words[c],
                       expected));
      if (!channels[c] && u_channelizer.words[c] != 0)
        fail($sformatf("samples: disabled channel %0d got %0d words in the window", c, u_channelizer.words[c]));
      if (channels[c] && c != u_channelizer.frame_channel &&
          (rms < 0.9 * u_channelizer.sigma || rms > 1.1 * u_channelizer.sigma))
        fail($sformatf("samples: channel %0d noise RMS %.1f, expected %.1f", c, rms, u_channelizer.sigma));
    end
  endtask

  task automatic listen_run();
    int window_index;
    longint from_ns;
    longint to_ns;
    logic [31:0] status;

    start_up();
    for (int c = 0; c < 4; c++)
      u_channelizer.channel_on[c] = channels[c];
    u_channelizer.running = 1;
    configure();
    check_register(ADDR_STATUS, listening_status(), STATUS_MASK, "rate: STATUS before the window");
    check_quiet("before the window");

    // Start-up
    window_index = u_channelizer.index + START_SAMPLES;
    if (frame_name != "") begin
      u_channelizer.load_frame(frame_name);
      u_channelizer.place_frame(0, u_channelizer.index + 4);
      window_index = u_channelizer.index + 4 + FRAME_LEAD;
      $display("frame %s placed on channel 0 with its STF %0d samples ahead of the window", frame_name,
               FRAME_LEAD);
    end
    wait_index(window_index);

    // Window
    from_ns = longint'($ceil($realtime / 1000.0)) * 1000;
    to_ns = from_ns + longint'(WINDOW_NS);
    #(realtime'(from_ns) - $realtime);
    in_window = 1;
    u_channelizer.counting = 1;
    $display("FIGURE listen_from_ns %0d", from_ns);
    $display("FIGURE listen_to_ns %0d", to_ns);
    #(WINDOW_NS);
    in_window = 0;
    u_channelizer.counting = 0;

    // Checks
    u_host.read(ADDR_STATUS, status);
    $display("STATUS after the window: 0x%08h", status);
    if (status[7:4] != 4'b0000)
      fail($sformatf("frame: STATUS.channel_receiving is 0x%h after the window, a frame was detected", status[7:4]));
    if (status[11:8] != channels)
      fail($sformatf("frame: STATUS.channel_searching is 0x%h after the window, expected 0x%h", status[11:8], channels));
    if (status[1:0] != {1'b0, rate_low})
      fail($sformatf("rate: STATUS[1:0] is %b after the window, expected %b", status[1:0], {1'b0, rate_low}));
    check_register(ADDR_EVENT, 32'h0, EVENT_ALL, "event: EVENT after the window");
    check_quiet("after the window");
    check_register(ADDR_CTRL, {23'd0, rate_low, 4'd0, channels}, 32'h10f, "rate: CTRL after the window");
    for (int c = 0; c < 4; c++)
      if (u_mac.records[c] != 0)
        fail($sformatf("frame: %0d frames of channel %0d started at the MAC", u_mac.records[c], c));
    check_mac_clock();
    check_samples();
  endtask

  task automatic finish_run();
    $display("run listen_%s, seed %0d: %.1f us simulated, %0d register accesses, %0d bytes at the MAC", listen,
             seed, $realtime / 1000.0, u_host.accesses, u_mac.bytes_taken);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL with %0d errors", errors);
    $finish;
  endtask

  // RUN SELECTION
  // +frame=NAME plays that case on channel 0 and +no_rate_switch leaves the rate request out, so
  // that the bench's own checks can be shown to fail. The time format makes the package's failure
  // lines print $time in ns.
  initial begin
    $timeformat(-9, 0, "", 1);
    keep_going = 1;
    void'($value$plusargs("listen=%s", listen));
    void'($value$plusargs("frame=%s", frame_name));
    rate_switch = !$test$plusargs("no_rate_switch");
    foreach (listen[k])
      seed = seed * 31 + listen[k];
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9e37_79b9 ^ seed;
    if (random_state == 0)
      random_state = 1;
    afe_phase = random_below(31250) / 1000.0;
    host_phase = random_below(20000) / 1000.0;

    case (listen)
      "hi": begin
        channels = 4'hf;
        rate_low = 0;
      end
      "lo": begin
        channels = 4'h3;
        rate_low = 1;
      end
      default: begin
        fail({"no run named by +listen=hi or +listen=lo, got '", listen, "'"});
        finish_run();
      end
    endcase
    listen_run();
    finish_run();
  end

endmodule
