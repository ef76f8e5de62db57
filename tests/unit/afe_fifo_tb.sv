`timescale 1ps / 1ps

module afe_fifo_tb;

  localparam int AFE_PERIOD = 31250;
  localparam int HIGH_PERIOD = 8333;
  localparam int LOW_PERIOD = 16667;
  localparam int RESET_MINIMUM = 250000;
  localparam int EPISODES = 400;
  localparam int EVENT_LATENCY = 120000;   // a drop reaches overflow_event within this time
  localparam int DRAIN_TIME = 1000000;     // reported drops catch up this long after a clock stop
  localparam int READY_LIMIT = 8;          // afe cycles from both resets high to the first write

  logic        afe_clock = 1'b0;
  logic        clock = 1'b0;
  logic        afe_rst_n = 1'b0;
  logic        rst_n = 1'b0;
  logic        afe_valid = 1'b0;
  logic [1:0]  afe_chan = 2'd0;
  logic [63:0] afe_data = 64'd0;
  logic        sample_valid;
  logic [1:0]  sample_channel;
  logic [63:0] sample_data;
  logic        overflow_event;
  logic [16:0] overflow_drops;
  logic        sample_gap;

  geode_afe_fifo dut (
    .afe_clock(afe_clock),
    .afe_rst_n(afe_rst_n),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .afe_valid(afe_valid),
    .afe_chan(afe_chan),
    .afe_data(afe_data),
    .clock(clock),
    .reset_n(rst_n),
    .scan_enable(1'b0),
    .sample_valid(sample_valid),
    .sample_channel(sample_channel),
    .sample_data(sample_data),
    .overflow_event(overflow_event),
    .overflow_drops(overflow_drops),
    .sample_gap(sample_gap)
  );

  // CLOCKS
  // The core clock can be stopped low and restarted at the other rate, as at a rate switch.
  int  core_period = HIGH_PERIOD;
  bit  core_running = 1'b1;
  time core_stopped_at = 0;

  initial begin
    #($urandom_range(AFE_PERIOD));
    forever begin
      #(AFE_PERIOD / 2) afe_clock = 1'b1;
      #(AFE_PERIOD - AFE_PERIOD / 2) afe_clock = 1'b0;
    end
  end

  initial begin
    #($urandom_range(HIGH_PERIOD));
    forever begin
      if (core_running) begin
        #(core_period / 2) clock = 1'b1;
        #(core_period - core_period / 2) clock = 1'b0;
      end else begin
        #1000;
      end
    end
  end

  // WORDS
  function automatic logic [63:0] word_data(input int unsigned number);
    return {number * 32'd2654435761, number};
  endfunction

  function automatic logic [1:0] word_channel(input int unsigned number);
    return 2'(number ^ (number >> 5));
  endfunction

  // SCOREBOARD
  int unsigned next_sequence = 1;
  int unsigned pushed [$];
  time         drop_times [$];
  int          errors = 0;
  longint      words_sent = 0;
  longint      words_pushed = 0;
  longint      words_delivered = 0;
  longint      words_flushed = 0;
  longint      words_ignored = 0;
  longint      drops = 0;
  longint      events = 0;
  longint      events_lost_at_reset = 0;
  bit          write_ready_last = 1'b0;
  time         both_released_at = 0;
  bit          waiting_first_write = 1'b0;
  int          afe_cycles_since_release = 0;
  int          worst_ready = 0;

  task automatic error(input string message);
    errors++;
    if (errors <= 12) $display("ERROR %0t: %s", $time, message);
  endtask

  // Write side, seen with the values before each afe_clock edge.
  always @(posedge afe_clock) begin
    bit write_ready;
    write_ready = dut.write_reset_n && dut.read_released_seen;

    if (waiting_first_write) begin
      afe_cycles_since_release++;
      if (write_ready) begin
        waiting_first_write = 0;
        if (afe_cycles_since_release > worst_ready) worst_ready = afe_cycles_since_release;
        if (afe_cycles_since_release > READY_LIMIT) error("write side released too late");
      end
    end
    if (write_ready && (!rst_n || !afe_rst_n)) error("write side ready while a reset is asserted");

    if (afe_valid) begin
      words_sent++;
      if (!write_ready) begin
        words_ignored++;
        if (dut.push || dut.drop) error("word taken while the write side is held");
      end else if (dut.push) begin
        words_pushed++;
        pushed.push_back(afe_data[31:0]);
      end else if (dut.drop) begin
        drops++;
        drop_times.push_back($time);
        if (core_running && $time - core_stopped_at > 2000000 && core_stopped_at != 0)
          error("word dropped while the core clock has been running");
      end else begin
        error("word neither written nor dropped");
      end
    end
  end

  // Read side, seen with the values before each core clock edge.
  always @(posedge clock) begin
    if (!rst_n || !afe_rst_n) begin
      if (!sample_gap) error("sample_gap low during a reset");
      if (sample_valid) error("sample_valid during a reset");
    end

    if (sample_valid) begin
      if (pushed.size() == 0) begin
        error($sformatf("word %0d delivered but never written", sample_data[31:0]));
      end else begin
        int unsigned expected;
        expected = pushed.pop_front();
        if (sample_data !== word_data(expected) || sample_channel !== word_channel(expected))
          error($sformatf("delivered word %h channel %0d, expected word %0d", sample_data, sample_channel, expected));
        words_delivered++;
      end
    end

    if (overflow_event != (overflow_drops != 17'd0)) error("overflow_event disagrees with overflow_drops");
    for (int drop = 0; drop < int'(overflow_drops); drop++) begin
      events++;
      if (drop_times.size() == 0) error("overflow_drops without a dropped word");
      else void'(drop_times.pop_front());
    end
  end

  // Every drop older than the crossing latency must have been reported by now.
  always @(posedge clock) begin
    if (drop_times.size() > 0 && $time - drop_times[0] > EVENT_LATENCY && rst_n && afe_rst_n && core_running &&
        $time - core_stopped_at > DRAIN_TIME)
      error("dropped word not reported in time");
  end

  // Each pointer or count that crosses changes in at most one bit a cycle of its own clock.
  logic [3:0] write_gray_last = 4'd0;
  logic [16:0] overflow_gray_last = 17'd0;
  logic [3:0] read_gray_last = 4'd0;

  always @(posedge afe_clock) begin
    #1;
    if ($countones(dut.write_gray ^ write_gray_last) > 1 && dut.write_reset_n) error("write pointer changed in more than one bit");
    if ($countones(dut.overflow_gray ^ overflow_gray_last) > 1 && dut.write_reset_n) error("drop count changed in more than one bit");
    write_gray_last = dut.write_gray;
    overflow_gray_last = dut.overflow_gray;
  end

  always @(posedge clock) begin
    #1;
    if ($countones(dut.read_gray ^ read_gray_last) > 1 && dut.read_reset_n) error("read pointer changed in more than one bit");
    read_gray_last = dut.read_gray;
  end

  // A reset empties the FIFO and may lose only the drops still crossing.
  task automatic reset_flush();
    words_flushed += pushed.size();
    pushed.delete();
    while (drop_times.size() > 0) begin
      if ($time - drop_times[0] > EVENT_LATENCY && $time - core_stopped_at > DRAIN_TIME) error("dropped word lost at a reset");
      events_lost_at_reset++;
      void'(drop_times.pop_front());
    end
  endtask

  always @(negedge rst_n or negedge afe_rst_n) begin
    #1;
    reset_flush();
  end

  always @(posedge rst_n or posedge afe_rst_n) begin
    if (rst_n && afe_rst_n) begin
      both_released_at = $time;
      waiting_first_write = 1;
      afe_cycles_since_release = 0;
    end
  end

  // sample_gap must fall within three core cycles after both resets are high.
  always @(posedge clock) begin
    if (rst_n && afe_rst_n && sample_gap && core_running && $time - both_released_at > 4 * core_period &&
        both_released_at > core_stopped_at)
      error("sample_gap still high after both resets ended");
  end

  // STIMULUS
  int valid_percent = 17;

  always @(posedge afe_clock) begin
    #2000;
    afe_valid = $urandom_range(99) < valid_percent;
    if (afe_valid) begin
      afe_data = word_data(next_sequence);
      afe_chan = word_channel(next_sequence);
      next_sequence++;
    end
  end

  task automatic wait_time(input int picoseconds);
    #(picoseconds);
  endtask

  // The core clock stops for a while with words arriving in every afe cycle, so the FIFO fills;
  // with the read pointer frozen the write side must see exactly eight words.
  task automatic clock_stop(input int length, input bit switch_rate);
    @(negedge clock);
    core_running = 0;
    core_stopped_at = $time;
    wait_time(length);
    if (length >= 1000000 && rst_n && afe_rst_n) begin
      if (pushed.size() != 8 + int'(sample_valid)) error($sformatf("FIFO holds %0d words after a long stop", pushed.size()));
    end
    if (switch_rate) core_period = core_period == HIGH_PERIOD ? LOW_PERIOD : HIGH_PERIOD;
    core_running = 1;
    core_stopped_at = $time;
  endtask

  task automatic reset_episode(input int kind);
    int length;
    int offset;
    length = $urandom_range(3) == 0 ? RESET_MINIMUM : RESET_MINIMUM + $urandom_range(400000);
    offset = $urandom_range(length);
    case (kind)
      0: begin
        rst_n = 0;
        wait_time(length);
        rst_n = 1;
      end
      1: begin
        afe_rst_n = 0;
        wait_time(length);
        afe_rst_n = 1;
      end
      default: begin
        rst_n = 0;
        wait_time(offset);
        afe_rst_n = 0;
        wait_time(length);
        rst_n = 1;
        wait_time(offset / 2);
        afe_rst_n = 1;
      end
    endcase
  endtask

  int kinds [3] = '{0, 0, 0};
  int stops = 0;

  initial begin
    wait_time(300000);
    rst_n = 1;
    afe_rst_n = 1;

    for (int episode = 0; episode < EPISODES; episode++) begin
      int pick;
      pick = $urandom_range(9);
      case ($urandom_range(3))
        0: valid_percent = 17;
        1: valid_percent = 100;
        2: valid_percent = 60;
        default: valid_percent = $urandom_range(100);
      endcase
      wait_time(1500000 + $urandom_range(3000000));

      if (pick < 3) begin
        valid_percent = 100;
        stops++;
        clock_stop($urandom_range(4) == 0 ? 1000000 : 50000 + $urandom_range(300000), $urandom_range(1) == 1);
      end else begin
        kinds[pick % 3]++;
        reset_episode(pick % 3);
      end
    end

    valid_percent = 0;
    wait_time(3000000);
    if (pushed.size() != 0) error($sformatf("%0d written words never delivered", pushed.size()));
    if (drop_times.size() != 0) error($sformatf("%0d dropped words never reported", drop_times.size()));

    $display("afe_fifo: sent %0d, written %0d, delivered %0d, flushed %0d, ignored %0d, dropped %0d, events %0d, lost at reset %0d",
             words_sent, words_pushed, words_delivered, words_flushed, words_ignored, drops, events, events_lost_at_reset);
    $display("afe_fifo: resets rst_n %0d, afe_rst_n %0d, both %0d, clock stops %0d, worst release %0d afe cycles",
             kinds[0], kinds[1], kinds[2], stops, worst_ready);
    if (drops < 100 || words_ignored < 100 || kinds[0] == 0 || kinds[1] == 0 || kinds[2] == 0)
      error("stimulus too thin");
    if (errors == 0) $display("UNIT PASS");
    else $display("UNIT FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
