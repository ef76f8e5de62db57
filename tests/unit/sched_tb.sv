`timescale 1ns/1ps

module sched_tb;

  // Samples come faster than on the chip (one each 16 cycles) and the fake units answer in a few hundred
  // cycles, so four channels still fit in one symbol and the runs stay short.
  localparam int SAMPLE_PERIOD = 16;
  localparam int REASON_OTHER = 0;
  localparam int REASON_HEADER = 1;
  localparam int REASON_OVERRUN = 2;
  localparam int REASON_STALL = 3;

  logic        clock = 1'b0;
  logic        reset_n = 1'b0;
  logic [23:0] sample_count [4];
  logic        sample_gap = 1'b0;
  logic        detect_valid = 1'b0;
  logic [1:0]  detect_channel = 2'd0;
  logic [23:0] detect_ltf_start = 24'd0;
  logic [3:0]  channel_search;
  logic [1:0]  job_channel;
  logic [1:0]  job_kind;
  logic [1:0]  job_mcs;
  logic [10:0] job_symbol;
  logic        job_first;
  logic        job_terminate;
  logic [6:0]  job_terminate_step;
  logic [6:0]  job_steps;
  logic [23:0] job_window;
  logic        job_start;
  logic        fft_start;
  logic        estimate_start;
  logic        update_start;
  logic        comb_start;
  logic        vit_start;
  logic        phase_ready = 1'b0;
  logic        fft_done = 1'b0;
  logic        chest_done = 1'b0;
  logic        comb_done = 1'b0;
  logic        vit_done = 1'b0;
  logic        phr_valid = 1'b0;
  logic        phr_ok = 1'b0;
  logic [1:0]  phr_mcs = 2'd0;
  logic [10:0] phr_length = 11'd0;
  logic        frame_done = 1'b0;
  logic [1:0]  frame_done_channel = 2'd0;
  logic [5:0]  fifo_free = 6'd32;
  logic        abort_valid;
  logic [1:0]  abort_channel;
  logic [3:0]  channel_enable = 4'd0;
  logic        rate_low_request = 1'b0;
  logic        rate_select;
  logic        rate_low_active = 1'b0;
  logic        status_rate_low_active;
  logic        status_rate_switch_busy;
  logic [3:0]  status_channel_receiving;
  logic [3:0]  status_channel_searching;
  logic        event_frame_done;
  logic        event_frame_abort;
  logic        event_rate_switched;
  logic        count_header_error;
  logic        count_abort;
  logic        count_frame;
  logic        count_overrun;
  logic        count_output_stall;
  logic [15:0] perf_loop_last;
  logic        perf_loop_max_update;

  geode_sched dut (
    .clock                   (clock),
    .reset_n                 (reset_n),
    .scan_enable             (1'b0),
    .sample_count0           (sample_count[0]),
    .sample_count1           (sample_count[1]),
    .sample_count2           (sample_count[2]),
    .sample_count3           (sample_count[3]),
    .sample_gap              (sample_gap),
    .detect_valid            (detect_valid),
    .detect_channel          (detect_channel),
    .detect_ltf_start        (detect_ltf_start),
    .channel_search          (channel_search),
    .job_channel             (job_channel),
    .job_kind                (job_kind),
    .job_mcs                 (job_mcs),
    .job_symbol              (job_symbol),
    .job_first               (job_first),
    .job_terminate           (job_terminate),
    .job_terminate_step      (job_terminate_step),
    .job_steps               (job_steps),
    .job_window              (job_window),
    .job_start               (job_start),
    .fft_start               (fft_start),
    .estimate_start          (estimate_start),
    .update_start            (update_start),
    .comb_start              (comb_start),
    .vit_start               (vit_start),
    .phase_ready             (phase_ready),
    .fft_done                (fft_done),
    .chest_done              (chest_done),
    .comb_done               (comb_done),
    .vit_done                (vit_done),
    .phr_valid               (phr_valid),
    .phr_ok                  (phr_ok),
    .phr_mcs                 (phr_mcs),
    .phr_length              (phr_length),
    .frame_done              (frame_done),
    .frame_done_channel      (frame_done_channel),
    .fifo_free               (fifo_free),
    .abort_valid             (abort_valid),
    .abort_channel           (abort_channel),
    .channel_enable          (channel_enable),
    .rate_low_request        (rate_low_request),
    .rate_select             (rate_select),
    .rate_low_active         (rate_low_active),
    .status_rate_low_active  (status_rate_low_active),
    .status_rate_switch_busy (status_rate_switch_busy),
    .status_channel_receiving(status_channel_receiving),
    .status_channel_searching(status_channel_searching),
    .event_frame_done        (event_frame_done),
    .event_frame_abort       (event_frame_abort),
    .event_rate_switched     (event_rate_switched),
    .count_header_error      (count_header_error),
    .count_abort             (count_abort),
    .count_frame             (count_frame),
    .count_overrun           (count_overrun),
    .count_output_stall      (count_output_stall),
    .perf_loop_last          (perf_loop_last),
    .perf_loop_max_update    (perf_loop_max_update)
  );

  always #4.1665 clock = ~clock;

  // Every process drives at 1 ns after the edge and the monitors look at 2 ns.
  int cycle = 0;
  always @(posedge clock) cycle++;

  task automatic next_cycle();
    @(posedge clock);
    #1;
  endtask

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors < 40) $display("ERROR %0t (cycle %0d): %s", $time, cycle, message);
  endtask

  // CHANNEL MODEL
  bit  receiving [4];
  bit  in_flight [4];
  int  start_sample [4];                   // T
  int  mcs [4];
  int  length [4];
  bit  header_good [4];
  bit  send_frame_done [4];
  int  next_job [4];                       // 0 LTF, 1 to 3 PHR s = 0 to 2, then PSDU s = 3 on
  int  symbols [4];                        // N_sym
  int  completion [4];                     // cycle in which the next window was seen complete, -1 if not
  int  previous_done [4];
  bit  abort_at_end [4];
  int  expected_aborts [4][$];
  int  expected_frames = 0;
  int  frames = 0;
  int  aborts = 0;
  int  jobs = 0;
  int  perf_checks = 0;
  int  ties = 0;
  int  start_latency_least = 1 << 30;      // window complete to job_start, with no job in the way
  int  start_latency_most = 0;
  int  fft_delay_override = -1;
  int  fft_override_channel = -1;
  int  hold_channel = -1;                  // the long job ends when this channel is hold_distance past W
  int  hold_distance = 0;

  function automatic int data_bits(input int m);
    return 12 << m;
  endfunction

  function automatic int window_of(input int c, input int j);
    if (j == 0) return start_sample[c] + 184;
    return start_sample[c] + 344 + 160 * (j - 1);
  endfunction

  function automatic int effective_completion(input int c);
    if (completion[c] < 0) return -1;
    if ((previous_done[c] >= 0) && (completion[c] < previous_done[c] + 2)) return previous_done[c] + 2;
    return completion[c];
  endfunction

  // SAMPLE COUNTS
  int  phase [4] = '{0, 0, 0, 0};
  bit  counting = 1;

  initial begin
    for (int c = 0; c < 4; c++) sample_count[c] = 24'(1000 * c);
    forever begin
      next_cycle();
      for (int c = 0; c < 4; c++) begin
        if (counting && !sample_gap && ((cycle % SAMPLE_PERIOD) == phase[c])) sample_count[c] = sample_count[c] + 24'd1;
        if (receiving[c] && !in_flight[c] && (completion[c] < 0) &&
            (int'(sample_count[c]) >= window_of(c, next_job[c]) + 128)) begin
          completion[c] = cycle;
        end
      end
    end
  end

  // RATE MUX MODEL
  // The new leg reports active a few cycles after the select changes.
  initial begin
    forever begin
      next_cycle();
      if (rate_select != rate_low_active) begin
        repeat (12) next_cycle();
        rate_low_active = rate_select;
      end
    end
  end

  // FAKE UNITS AND THE JOB CHECKS
  task automatic pulse_after(input int delay, ref logic signal_value);
    repeat (delay) next_cycle();
    signal_value = 1'b1;
    next_cycle();
    signal_value = 1'b0;
  endtask

  task automatic wait_start(input string name, ref logic start_signal);
    int cycles;
    cycles = 0;
    while (!start_signal) begin
      next_cycle();
      cycles++;
      if (cycles > 8) begin
        fail($sformatf("no %s", name));
        break;
      end
    end
  endtask

  typedef struct packed {
    logic [1:0]  channel;
    logic [1:0]  kind;
    logic [1:0]  mcs;
    logic [10:0] symbol;
    logic        first;
    logic        terminate;
    logic [6:0]  terminate_step;
    logic [6:0]  steps;
    logic [23:0] window;
  } descriptor_t;

  descriptor_t job_descriptor;
  bit          job_open = 0;
  int          last_job_end = -1;
  bit          rate_window_seen = 0;
  int          expected_perf;
  bit          perf_due = 0;

  function automatic descriptor_t current_descriptor();
    return '{job_channel, job_kind, job_mcs, job_symbol, job_first, job_terminate, job_terminate_step, job_steps,
             job_window};
  endfunction

  function automatic descriptor_t expected_descriptor(input int c);
    descriptor_t d;
    int j;
    int s;
    j = next_job[c];
    s = j - 1;
    d.channel = 2'(c);
    d.window = 24'(window_of(c, j));
    d.first = 1'b0;
    d.terminate = 1'b0;
    d.terminate_step = 7'd0;
    d.mcs = 2'd0;
    d.steps = 7'd12;
    if (j == 0) begin
      d.kind = 2'd0;
      d.symbol = 11'd0;
    end else if (s <= 2) begin
      d.kind = 2'd1;
      d.symbol = 11'(s);
      d.first = s == 0;
      d.terminate = s == 2;
      d.terminate_step = (s == 2) ? 7'd11 : 7'd0;
    end else begin
      d.kind = 2'd2;
      d.symbol = 11'(s);
      d.mcs = 2'(mcs[c]);
      d.steps = 7'(data_bits(mcs[c]));
      d.first = s == 3;
      d.terminate = s == 3 + symbols[c] - 1;
      d.terminate_step = d.terminate ? 7'((8 * length[c] + 5) % data_bits(mcs[c])) : 7'd0;
    end
    return d;
  endfunction

  task automatic check_job_start();
    descriptor_t observed;
    int c;
    int mine;
    observed = current_descriptor();
    c = observed.channel;
    jobs++;
    if (!receiving[c]) begin
      fail($sformatf("job for channel %0d, which has no frame", c));
      return;
    end
    if (observed !== expected_descriptor(c))
      fail($sformatf("channel %0d descriptor %h, expected %h", c, observed, expected_descriptor(c)));

    // Order: the window that completed first, the lowest channel on a tie
    mine = effective_completion(c);
    if (mine < 0) fail($sformatf("channel %0d started before its window was complete", c));
    if ((mine >= 0) && (mine > last_job_end) && !rate_window_seen) begin
      if (cycle - mine < start_latency_least) start_latency_least = cycle - mine;
      if (cycle - mine > start_latency_most) start_latency_most = cycle - mine;
    end
    for (int j = 0; j < 4; j++) begin
      int theirs;
      theirs = effective_completion(j);
      if ((j != c) && receiving[j] && (theirs >= 0) && ((theirs < mine) || ((theirs == mine) && (j < c))))
        fail($sformatf("channel %0d started before channel %0d, whose window completed first", c, j));
      if ((j != c) && receiving[j] && (theirs == mine)) ties++;
    end
  endtask

  task automatic finish_job(input int c, input int done_cycle);
    expected_perf = done_cycle - effective_completion(c);
    perf_due = 1;
    in_flight[c] = 0;
    previous_done[c] = done_cycle;
    completion[c] = -1;
    if (abort_at_end[c]) begin
      abort_at_end[c] = 0;
      receiving[c] = 0;
      expected_aborts[c].push_back(REASON_OTHER);
    end else if ((next_job[c] == 3) && !header_good[c]) begin
      receiving[c] = 0;
      expected_aborts[c].push_back(REASON_HEADER);
    end else if (next_job[c] == 3 + symbols[c]) begin
      receiving[c] = 0;
      if (send_frame_done[c]) expected_frames++;
      else expected_aborts[c].push_back(REASON_OTHER);
    end
    next_job[c]++;
  endtask

  initial begin : fake_units
    forever begin
      next_cycle();
      if (job_start) begin
        int c;
        int done_cycle;
        check_job_start();
        job_descriptor = current_descriptor();
        c = job_descriptor.channel;
        in_flight[c] = 1;
        job_open = 1;

        pulse_after($urandom_range(1, 4), phase_ready);
        if (!fft_start) fail("fft_start not in the cycle after phase_ready");
        wait_start("fft_start", fft_start);
        if (fft_override_channel == c) begin
          pulse_after(fft_delay_override, fft_done);
          fft_override_channel = -1;
        end else begin
          pulse_after($urandom_range(60, 100), fft_done);
        end

        if (!(estimate_start || comb_start)) fail("no start in the cycle after fft_done");
        if (job_descriptor.kind == 2'd0) begin
          wait_start("estimate_start", estimate_start);
        end else begin
          int comb_time;
          int vit_time;
          int header_time;
          bit header_event;
          wait_start("comb_start", comb_start);
          if (!vit_start) fail("comb_start without vit_start");
          comb_time = $urandom_range(1, 60);
          vit_time = $urandom_range(1, 80);
          header_time = $urandom_range(1, vit_time);
          header_event = job_descriptor.terminate &&
                         ((job_descriptor.kind == 2'd1) || send_frame_done[c]);
          for (int t = 1; t <= ((comb_time > vit_time) ? comb_time : vit_time); t++) begin
            next_cycle();
            comb_done = t == comb_time;
            vit_done = t == vit_time;
            if (header_event && (t == header_time)) begin
              if (job_descriptor.kind == 2'd1) begin
                phr_valid = 1'b1;
                phr_ok = header_good[c];
                phr_mcs = 2'(mcs[c]);
                phr_length = 11'(length[c]);
              end else begin
                frame_done = 1'b1;
                frame_done_channel = 2'(c);
              end
            end else begin
              phr_valid = 1'b0;
              frame_done = 1'b0;
              phr_ok = 1'($urandom);
              phr_length = 11'($urandom);
            end
            if (update_start) fail("update_start before comb_done and vit_done");
          end
          next_cycle();
          comb_done = 1'b0;
          vit_done = 1'b0;
          phr_valid = 1'b0;
          frame_done = 1'b0;
          if (!update_start) fail("no update_start right after comb_done and vit_done");
        end

        repeat ($urandom_range(20, 40)) next_cycle();

        // The check of the waiting channel comes three cycles after chest_done, inside one sample.
        if ((hold_channel >= 0) && (hold_channel != c)) begin
          while (!((int'(sample_count[hold_channel]) - window_of(hold_channel, next_job[hold_channel]) == hold_distance) &&
                   (((cycle - phase[hold_channel]) % SAMPLE_PERIOD) == 2))) begin
            next_cycle();
          end
          hold_channel = -1;
        end
        chest_done = 1'b1;
        done_cycle = cycle;
        next_cycle();
        chest_done = 1'b0;
        job_open = 0;
        last_job_end = cycle;
        finish_job(c, done_cycle);
      end
    end
  end

  // MONITORS
  bit rate_window = 0;                     // a rate switch is pending, no job may start
  int rate_switches = 0;

  initial begin : monitor
    forever begin
      @(posedge clock);
      #2;
      if (job_open && (current_descriptor() !== job_descriptor)) fail("descriptor changed during the job");
      if (!job_open && (fft_start || estimate_start || update_start || comb_start || vit_start))
        fail("a start pulse outside a job");
      if (job_start && rate_window) fail("job_start while a rate switch is pending");

      if (perf_loop_max_update) begin
        if (!perf_due) fail("perf_loop_max_update without a job end");
        else if (perf_loop_last !== 16'(expected_perf))
          fail($sformatf("perf_loop_last %0d, expected %0d", perf_loop_last, expected_perf));
        perf_due = 0;
        perf_checks++;
      end

      if ((count_abort !== abort_valid) || (event_frame_abort !== abort_valid)) fail("abort counts differ from abort_valid");
      if (abort_valid) begin
        int c;
        int reason;
        c = abort_channel;
        aborts++;
        reason = count_header_error ? REASON_HEADER : count_overrun ? REASON_OVERRUN :
                 count_output_stall ? REASON_STALL : REASON_OTHER;
        if (int'(count_header_error) + int'(count_overrun) + int'(count_output_stall) > 1) fail("two abort reasons");
        if (expected_aborts[c].size() == 0) begin
          fail($sformatf("unexpected abort of channel %0d (reason %0d)", c, reason));
        end else begin
          int expected;
          expected = expected_aborts[c].pop_front();
          if (reason != expected) fail($sformatf("channel %0d abort reason %0d, expected %0d", c, reason, expected));
        end
        receiving[c] = 0;
      end else if (count_header_error || count_overrun || count_output_stall) begin
        fail("abort reason without abort_valid");
      end

      if (count_frame !== event_frame_done) fail("count_frame differs from event_frame_done");
      if (count_frame) frames++;

      if (event_rate_switched) begin
        rate_switches++;
        rate_window = 0;
        if (rate_low_active !== rate_select) fail("event_rate_switched before the mux reported the new leg");
      end
    end
  end

  // rate_select may change only with no job in flight
  logic rate_select_before = 1'b0;
  always @(posedge clock) begin
    #2;
    if ((rate_select !== rate_select_before) && (job_open || in_flight[0] || in_flight[1] || in_flight[2] || in_flight[3]))
      fail("rate_select changed during a job");
    rate_select_before = rate_select;
  end

  // SCENARIO HELPERS
  task automatic detect(input int c, input int back, input int frame_mcs, input int frame_length, input bit good,
                        input bit with_frame_done);
    int waited;
    waited = 0;
    while (!channel_search[c]) begin
      next_cycle();
      waited++;
      if (waited > 20) begin
        fail($sformatf("channel %0d is not searching", c));
        return;
      end
    end
    receiving[c] = 1;
    in_flight[c] = 0;
    start_sample[c] = int'(sample_count[c]) - back;
    mcs[c] = frame_mcs;
    length[c] = frame_length;
    header_good[c] = good;
    send_frame_done[c] = with_frame_done;
    next_job[c] = 0;
    symbols[c] = (8 * frame_length + 6 + data_bits(frame_mcs) - 1) / data_bits(frame_mcs);
    completion[c] = -1;
    previous_done[c] = -1;
    abort_at_end[c] = 0;
    detect_valid = 1'b1;
    detect_channel = 2'(c);
    detect_ltf_start = 24'(start_sample[c]);
    next_cycle();
    detect_valid = 1'b0;
    detect_ltf_start = 24'($urandom);
  endtask

  task automatic wait_idle(input int limit);
    int waited;
    waited = 0;
    while ((receiving[0] || receiving[1] || receiving[2] || receiving[3] || job_open) && (waited < limit)) begin
      next_cycle();
      waited++;
    end
    repeat (10) next_cycle();
    if (waited >= limit) fail("channels did not finish");
  endtask

  task automatic wait_job(input int c, input int j);
    int waited;
    waited = 0;
    while (!(in_flight[c] && (next_job[c] == j)) && (waited < 200000)) begin
      next_cycle();
      waited++;
    end
    if (waited >= 200000) fail($sformatf("channel %0d never started job %0d", c, j));
  endtask

  task automatic check_searching(input bit [3:0] expected, input string context_name);
    repeat (3) next_cycle();
    if (channel_search !== expected) fail($sformatf("%s: channel_search %b, expected %b", context_name, channel_search, expected));
    if (status_channel_searching !== expected) fail($sformatf("%s: status searching %b", context_name, status_channel_searching));
  endtask

  task automatic check_expectations(input string name);
    for (int c = 0; c < 4; c++) begin
      if (expected_aborts[c].size() != 0) fail($sformatf("%s: channel %0d abort missing", name, c));
      if (receiving[c] || status_channel_receiving[c]) fail($sformatf("%s: channel %0d still receiving", name, c));
    end
    if (frames != expected_frames) fail($sformatf("%s: %0d frames ended, expected %0d", name, frames, expected_frames));
    $display("%s: %0d jobs, %0d frames, %0d aborts, %0d perf checks, %0d ties", name, jobs, frames, aborts,
             perf_checks, ties);
  endtask

  // SCENARIOS
  initial begin
    #50;
    reset_n = 1'b1;
    repeat (5) next_cycle();
    if (channel_search !== 4'd0) fail("channels search while disabled");

    // One channel, full LTF, PHR and PSDU sequence
    channel_enable = 4'b0001;
    check_searching(4'b0001, "enable");
    detect(0, 10, 1, 5, 1, 1);
    wait_idle(100000);
    check_searching(4'b0001, "after the frame");
    check_expectations("single frame");

    // Four aligned channels: ties go to the lowest channel
    channel_enable = 4'b1111;
    check_searching(4'b1111, "enable all");
    detect(0, 10, 3, 20, 1, 1);
    detect(1, 10, 2, 30, 1, 1);
    detect(2, 10, 1, 7, 1, 1);
    detect(3, 10, 0, 1, 1, 1);
    wait_idle(200000);
    check_expectations("four aligned channels");

    // Staggered channels, one with a bad header, one whose frame end never comes
    phase = '{5, 11, 2, 8};
    detect(2, 30, 3, 40, 1, 1);
    detect(0, 25, 2, 12, 0, 1);
    detect(3, 21, 1, 9, 1, 0);
    detect(1, 12, 0, 3, 1, 1);
    wait_idle(300000);
    check_searching(4'b1111, "after aborts");
    check_expectations("staggered channels");

    // Output room: below 20 free entries a PSDU job is refused, at 20 it runs
    detect(1, 10, 3, 50, 1, 1);
    wait_job(1, 4);
    fifo_free = 6'd20;
    wait_job(1, 5);
    fifo_free = 6'd19;
    expected_aborts[1].push_back(REASON_STALL);
    wait_idle(100000);
    fifo_free = 6'd32;
    check_expectations("output room");

    // Ring overrun: channel 3 waits behind a long job of channel 2 and is checked exactly 497 samples
    // past its window, which aborts it, and then exactly 496, which does not.
    phase = '{0, 1, 2, 3};
    for (int limit = 497; limit >= 496; limit--) begin
      detect(2, 10, 2, 20, 1, 1);
      detect(3, 8, 2, 20, 1, 1);
      wait_job(2, 1);
      fft_override_channel = 2;
      fft_delay_override = 5000;
      hold_channel = 3;
      hold_distance = limit;
      if (limit == 497) expected_aborts[3].push_back(REASON_OVERRUN);
      wait_idle(300000);
    end
    check_expectations("overrun");

    // Disable: in flight it aborts after the job, otherwise at once, and a searching channel stops
    detect(0, 10, 3, 60, 1, 1);
    detect(1, 12, 3, 60, 1, 1);
    wait_job(0, 4);
    channel_enable[0] = 1'b0;
    abort_at_end[0] = 1;
    wait_job(1, 5);
    channel_enable[1] = 1'b0;
    abort_at_end[1] = 1;
    channel_enable[2] = 1'b0;
    wait_idle(100000);
    check_searching(4'b1000, "after disable");
    detect(3, 10, 0, 40, 1, 1);
    wait_job(3, 2);
    repeat (400) next_cycle();
    channel_enable[3] = 1'b0;
    expected_aborts[3].push_back(REASON_OTHER);
    receiving[3] = 0;
    repeat (10) next_cycle();
    if (status_channel_receiving[3]) fail("disabled channel still receiving");
    wait_idle(100000);
    check_searching(4'b0000, "all disabled");
    channel_enable = 4'b1111;
    check_searching(4'b1111, "re-enabled");
    check_expectations("disable");

    // Sample gap: receiving channels abort (the one in flight after its job), searching ones restart
    detect(0, 10, 3, 60, 1, 1);
    detect(1, 14, 3, 60, 1, 1);
    wait_job(0, 2);
    repeat (5) next_cycle();
    abort_at_end[0] = 1;
    receiving[1] = 0;
    expected_aborts[1].push_back(REASON_OTHER);
    sample_gap = 1'b1;
    repeat (3) next_cycle();
    if (channel_search !== 4'b0000) fail("channel_search high during a sample gap");
    repeat (60) next_cycle();
    sample_gap = 1'b0;
    wait_idle(100000);
    check_searching(4'b1111, "after the gap");
    check_expectations("sample gap");

    // Rate change during a job, then back, then one withdrawn before the job ends
    detect(0, 10, 3, 60, 1, 1);
    detect(1, 12, 2, 60, 1, 1);
    wait_job(0, 3);
    rate_low_request = 1'b1;
    rate_window_seen = 1;
    repeat (2) next_cycle();
    rate_window = 1;
    if (!status_rate_switch_busy) fail("busy not set by a rate request");
    if (rate_select) fail("rate_select flipped during the job");
    while (rate_window) next_cycle();
    if (!rate_select || !status_rate_low_active) fail("switch to the low rate not completed");
    next_cycle();
    if (status_rate_switch_busy) fail("busy after the switch");

    wait_job(1, 5);
    rate_low_request = 1'b0;
    repeat (2) next_cycle();
    rate_window = 1;
    while (rate_window) next_cycle();
    if (rate_select || status_rate_low_active) fail("switch back not completed");

    wait_job(0, 6);
    rate_low_request = 1'b1;
    repeat (20) next_cycle();
    rate_low_request = 1'b0;
    repeat (3) next_cycle();
    if (status_rate_switch_busy) fail("busy after a withdrawn request");
    wait_idle(300000);
    if (rate_select) fail("a withdrawn request switched the rate");
    if (rate_switches != 2) fail($sformatf("%0d rate switches, expected 2", rate_switches));
    check_expectations("rate change");

    repeat (20) next_cycle();
    $display("window complete to job_start: %0d to %0d cycles with no job in the way", start_latency_least,
             start_latency_most);
    if (start_latency_least != 4) fail("window complete to job_start is not 4 cycles");
    if (errors == 0) $display("UNIT PASS");
    else $display("UNIT FAIL");
    $finish;
  end

  // A bench that runs away is a failure
  initial begin
    #50ms;
    $display("ERROR: time-out");
    $display("UNIT FAIL");
    $finish;
  end

endmodule
