module lqi_tb;

  localparam int JOBS = 6000;
  localparam int OFFSET = 400;
  localparam int SCALE = 0;

  // Cycles of a combiner job, counted from its comb_start.
  localparam int FIRST_PILOT_CYCLE = 8;
  localparam int SUM_READY_CYCLE = 23;
  localparam int POWER_READY_CYCLE = 28;
  localparam int FIRST_DATA_CYCLE = 46;
  localparam int COMB_DONE_CYCLE = 242;

  logic        clock = 1'b0;
  logic        reset_n = 1'b0;

  always #4.1665 clock = !clock;

  // COMBINER, SCHEDULER AND HEADER REGISTERS
  logic               comb_start = 1'b0;
  logic               comb_busy = 1'b0;
  logic signed [27:0] combined_real = '0;
  logic signed [27:0] combined_imaginary = '0;
  logic [2:0]         combined_exponent = '0;
  logic               pilot_term_negative = 1'b0;
  logic               sum_stage_valid = 1'b0;
  logic               sum_stage_pilot = 1'b0;
  logic [2:0]         accumulate_count = '0;
  logic [25:0]        power = '0;
  logic               power_ready = 1'b0;
  logic [4:0]         shift = '0;
  logic [1:0]         job_channel = '0;
  logic [10:0]        job_symbol = '0;
  logic               event_frame_done = 1'b0;
  logic [1:0]         frame_done_channel = '0;
  logic               request_sync = 1'b0;
  logic               acknowledge = 1'b0;
  logic               request_write = 1'b0;
  logic [7:0]         request_address = '0;
  logic               register_other = 1'b0;
  logic [7:0]         link_quality_read;

  // CLOCK GATES
  // Latch-based, as geode_clock_gate: the enable passes while the clock is low.
  logic pilot_enable_latched;
  logic register_enable_latched;
  logic pilot_clock;
  logic register_clock;

  always_latch begin
    if (!clock) begin
      pilot_enable_latched = comb_busy || comb_start;
      register_enable_latched = !reset_n || event_frame_done || register_other;
    end
  end

  assign pilot_clock = clock && pilot_enable_latched;
  assign register_clock = clock && register_enable_latched;

  geode_lqi dut (
    .clock(clock),
    .pilot_clock(pilot_clock),
    .register_clock(register_clock),
    .reset_n(reset_n),
    .combined_real(combined_real),
    .combined_imaginary(combined_imaginary),
    .combined_exponent(combined_exponent),
    .pilot_term_negative(pilot_term_negative),
    .sum_stage_valid(sum_stage_valid),
    .sum_stage_pilot(sum_stage_pilot),
    .accumulate_count(accumulate_count),
    .power(power),
    .power_ready(power_ready),
    .shift(shift),
    .job_channel(job_channel),
    .job_symbol(job_symbol),
    .event_frame_done(event_frame_done),
    .frame_done_channel(frame_done_channel),
    .request_sync(request_sync),
    .acknowledge(acknowledge),
    .request_write(request_write),
    .request_address(request_address),
    .link_quality_read(link_quality_read)
  );

  // REFERENCE RULES
  function automatic longint term_of(longint part, int exponent, bit negative);
    longint truncated;
    truncated = (part * (longint'(1) << exponent)) >>> 8;
    return negative ? -truncated - 1 : truncated;
  endfunction

  function automatic longint magnitude_of(longint x);
    return (x >= 0) ? x : -x - 1;
  endfunction

  function automatic int logarithm_of(longint x);
    int e;
    int f;
    if (x <= 0) return 0;
    e = 0;
    while ((x >> (e + 1)) != 0) e++;
    if (e >= 3) f = int'((x >> (e - 3)) & 7);
    else f = int'((x << (3 - e)) & 7);
    return 8 * e + f;
  endfunction

  function automatic int quality_of(int accumulated);
    int value;
    value = (accumulated - OFFSET) >>> SCALE;
    if (value < 0) return 0;
    if (value > 255) return 255;
    return value;
  endfunction

  // JOB STATE
  int        errors = 0;
  int        cycle_in_job = -1000;
  int        job_count = 0;
  int        gap = 20;
  int        channel = 0;
  int        symbol = 0;
  bit        job_last = 1'b0;
  int        event_cycle = -1;
  int        job_end = 0;
  bit        stale = 1'b0;
  bit        written = 1'b0;
  bit        pilot_negative [8];
  longint    pilot_real [8];
  longint    pilot_imaginary [8];
  int        pilot_exponent [8];
  longint    noise_expected = 0;
  int        level_expected = 0;
  longint    power_value = 0;
  int        shift_value = 0;

  // per channel: next symbol, last PSDU symbol (or -1), abort symbol (or -1)
  int        next_symbol [4] = '{0, 0, 0, 0};
  int        frame_last [4] = '{-1, -1, -1, -1};
  int        frame_abort [4] = '{-1, -1, -1, -1};
  int        accumulated_model [4] = '{0, 0, 0, 0};
  bit        accumulated_known [4] = '{0, 0, 0, 0};
  int        quality_model [4] = '{0, 0, 0, 0};

  int        checked_noise = 0;
  int        checked_level = 0;
  int        checked_sum = 0;
  int        checked_update = 0;
  int        reads = 0;
  int        reads_in_update = 0;
  int        reads_after_reset = 0;
  int        resets = 0;
  int        resets_in_step = 0;
  int        high_clamps = 0;
  int        low_clamps = 0;
  int        zero_noise = 0;
  int        last_write_cycle = 0;
  int        since_reset = 1000;
  bit        started = 1'b0;

  // Pilot values: a common value per symbol with its known sign and a spread around it, sometimes
  // unrelated values of any size.
  task automatic make_pilots();
    int     amplitude;
    int     spread;
    int     style;
    int     exponent;
    longint common_real;
    longint common_imaginary;
    style = $urandom_range(0, 9);
    amplitude = $urandom_range(0, 27);
    spread = $urandom_range(1, amplitude + 1);
    exponent = $urandom_range(0, 6);
    common_real = longint'($urandom) % (longint'(1) << amplitude);
    common_imaginary = longint'($urandom) % (longint'(1) << amplitude);
    if ($urandom_range(0, 1)) common_real = -common_real;
    if ($urandom_range(0, 1)) common_imaginary = -common_imaginary;
    for (int i = 0; i < 8; i++) begin
      pilot_negative[i] = $urandom_range(0, 1);
      pilot_exponent[i] = (style == 0) ? $urandom_range(0, 6) : exponent;
      if (style == 1) begin
        pilot_real[i] = $urandom_range(0, 1) ? -(longint'(1) << 27) : (longint'(1) << 27) - 1;
        pilot_imaginary[i] = $urandom_range(0, 1) ? -(longint'(1) << 27) : (longint'(1) << 27) - 1;
        pilot_exponent[i] = 6;
      end else if (style == 2) begin
        pilot_real[i] = pilot_negative[i] ? -common_real - 1 : common_real;
        pilot_imaginary[i] = pilot_negative[i] ? -common_imaginary - 1 : common_imaginary;
      end else if (style == 3) begin
        pilot_real[i] = longint'($urandom) % (longint'(1) << 27);
        pilot_imaginary[i] = -(longint'($urandom) % (longint'(1) << 27));
      end else begin
        pilot_real[i] = (pilot_negative[i] ? -common_real : common_real) +
                        longint'($urandom) % (longint'(1) << spread);
        pilot_imaginary[i] = (pilot_negative[i] ? -common_imaginary : common_imaginary) -
                             longint'($urandom) % (longint'(1) << spread);
      end
      if (pilot_real[i] > (longint'(1) << 27) - 1) pilot_real[i] = (longint'(1) << 27) - 1;
      if (pilot_real[i] < -(longint'(1) << 27)) pilot_real[i] = -(longint'(1) << 27);
      if (pilot_imaginary[i] > (longint'(1) << 27) - 1) pilot_imaginary[i] = (longint'(1) << 27) - 1;
      if (pilot_imaginary[i] < -(longint'(1) << 27)) pilot_imaginary[i] = -(longint'(1) << 27);
    end
    case ($urandom_range(0, 7))
      0: power_value = 0;
      1: power_value = 1;
      2: power_value = longint'(1) << 25;
      default: power_value = (longint'($urandom) & ((longint'(1) << 26) - 1)) >> $urandom_range(0, 25);
    endcase
    shift_value = $urandom_range(0, 24);
  endtask

  task automatic expect_symbol();
    longint term_real [8];
    longint term_imaginary [8];
    longint larger;
    longint smaller;
    noise_expected = 0;
    for (int i = 0; i < 8; i++) begin
      term_real[i] = term_of(pilot_real[i], pilot_exponent[i], pilot_negative[i]);
      term_imaginary[i] = term_of(pilot_imaginary[i], pilot_exponent[i], pilot_negative[i]);
      if (i > 0) begin
        larger = magnitude_of(term_real[i] - term_real[i - 1]);
        smaller = magnitude_of(term_imaginary[i] - term_imaginary[i - 1]);
        if (smaller > larger) begin
          longint swap;
          swap = larger;
          larger = smaller;
          smaller = swap;
        end
        noise_expected += larger + (smaller >> 2) + (smaller >> 3);
      end
    end
    level_expected = logarithm_of(power_value) + 16 * shift_value - 2 * logarithm_of(noise_expected);
    if (noise_expected == 0) zero_noise++;
  endtask

  task automatic choose_job();
    channel = $urandom_range(0, 3);
    if ((frame_last[channel] < 0) && (next_symbol[channel] == 0)) begin
      frame_last[channel] = 3 + $urandom_range(0, 2);
      frame_abort[channel] = ($urandom_range(0, 5) == 0) ? $urandom_range(0, 4) : -1;
    end
    symbol = next_symbol[channel];
    job_last = (symbol == frame_last[channel]) && (frame_abort[channel] < 0 || frame_abort[channel] > symbol);
    job_end = COMB_DONE_CYCLE + $urandom_range(1, 40);
    event_cycle = job_last ? $urandom_range(2, job_end - 1) : -1;
    make_pilots();
    expect_symbol();
  endtask

  task automatic finish_job();
    if (symbol == frame_abort[channel] || job_last) begin
      next_symbol[channel] = 0;
      frame_last[channel] = -1;
      frame_abort[channel] = -1;
    end else begin
      next_symbol[channel] = symbol + 1;
    end
  endtask

  // STIMULUS
  // One process stands for the registers of the combiner, the scheduler and the header unit, with
  // their resets.
  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      comb_start <= 1'b0;
      comb_busy <= 1'b0;
      sum_stage_valid <= 1'b0;
      sum_stage_pilot <= 1'b0;
      accumulate_count <= '0;
      power_ready <= 1'b0;
      job_channel <= '0;
      job_symbol <= '0;
      event_frame_done <= 1'b0;
      frame_done_channel <= '0;
      request_sync <= 1'b0;
      acknowledge <= 1'b0;
      register_other <= 1'b0;
    end else begin
      int next;
      next = cycle_in_job + 1;

      // host side and other counter events
      request_sync <= $urandom_range(0, 1);
      acknowledge <= $urandom_range(0, 3) == 0;
      request_write <= $urandom_range(0, 3) == 0;
      request_address <= ($urandom_range(0, 2) != 0) ? 8'(8'h14 + $urandom_range(0, 3)) : 8'($urandom_range(0, 31));
      register_other <= $urandom_range(0, 4) == 0;

      // job sequence
      if (cycle_in_job == -1000) begin
        if (gap > 0) begin
          gap <= gap - 1;
        end else if (job_count < JOBS) begin
          choose_job();
          job_channel <= 2'(channel);
          job_symbol <= 11'(symbol);
          cycle_in_job <= -$urandom_range(1, 8);
        end
      end else begin
        cycle_in_job <= next;
        comb_start <= next == 0;
        if (next == 1) comb_busy <= 1'b1;
        if (next == COMB_DONE_CYCLE + 1) comb_busy <= 1'b0;

        // pilot and data stages
        sum_stage_valid <= ((next >= FIRST_PILOT_CYCLE) && (next <= FIRST_PILOT_CYCLE + 14) && (next % 2 == 0)) ||
                           ((next >= FIRST_DATA_CYCLE) && (next <= FIRST_DATA_CYCLE + 190) && (next % 2 == 0));
        sum_stage_pilot <= (next >= FIRST_PILOT_CYCLE) && (next <= FIRST_PILOT_CYCLE + 14) && (next % 2 == 0);
        if (cycle_in_job == 0) accumulate_count <= '0;
        else if (sum_stage_valid && sum_stage_pilot) accumulate_count <= accumulate_count + 3'd1;
        if ((cycle_in_job >= FIRST_PILOT_CYCLE - 1) && (cycle_in_job <= FIRST_PILOT_CYCLE + 13) && (cycle_in_job % 2 == 1)) begin
          int i;
          i = (cycle_in_job - FIRST_PILOT_CYCLE + 1) / 2;
          combined_real <= 28'(pilot_real[i]);
          combined_imaginary <= 28'(pilot_imaginary[i]);
          combined_exponent <= 3'(pilot_exponent[i]);
        end
        if ((cycle_in_job >= FIRST_DATA_CYCLE - 1) && (cycle_in_job <= FIRST_DATA_CYCLE + 189) && (cycle_in_job % 2 == 1)) begin
          combined_real <= 28'($urandom);
          combined_imaginary <= 28'($urandom);
          combined_exponent <= 3'($urandom_range(0, 6));
        end
        if (cycle_in_job >= 0) pilot_term_negative <= pilot_negative[accumulate_count];
        if (cycle_in_job == SUM_READY_CYCLE) shift <= 5'(shift_value);
        if (cycle_in_job == POWER_READY_CYCLE - 1) power <= 26'(power_value);
        power_ready <= next == POWER_READY_CYCLE;

        // frame end: the header's frame_done is one cycle ahead of event_frame_done
        if (job_last && (next == event_cycle - 1)) frame_done_channel <= 2'(channel);
        else if ((symbol >= 3) && (next != event_cycle) && ($urandom_range(0, 99) == 0)) frame_done_channel <= 2'(channel);
        event_frame_done <= job_last && (next == event_cycle);

        if (next == job_end) begin
          cycle_in_job <= -1000;
          gap <= $urandom_range(0, 30);
          job_count <= job_count + 1;
          finish_job();
          if (job_symbol < 11'd3) begin
            if (!written) begin
              $display("UNIT FAIL no sum written for channel %0d symbol %0d", channel, symbol);
              errors++;
            end
            if (symbol == 0) accumulated_known[channel] = 1'b1;
            if (symbol == 0) accumulated_model[channel] = level_expected;
            else accumulated_model[channel] += level_expected;
          end
          written = 1'b0;
          stale = 1'b0;
        end
      end

      // LINK_QUALITY takes its value at the edge of event_frame_done
      if (event_frame_done) begin
        quality_model[frame_done_channel] = quality_of(accumulated_model[frame_done_channel]);
        if (quality_of(accumulated_model[frame_done_channel]) == 255) high_clamps++;
        if (quality_of(accumulated_model[frame_done_channel]) == 0) low_clamps++;
        if (!accumulated_known[frame_done_channel]) begin
          $display("UNIT FAIL frame end on channel %0d without its PHR", frame_done_channel);
          errors++;
        end
      end
    end
  end

  // RESETS
  // A reset comes at a random time, mid-frame as often as not, and every frame starts again.
  initial begin
    repeat (4) @(posedge clock);
    #1.0;
    reset_n = 1'b1;
    started = 1'b1;
    forever begin
      repeat ($urandom_range(2000, 60000)) @(posedge clock);
      #($urandom_range(0, 8000) / 1000.0);
      if ((dut.step != 0) && (cycle_in_job > 0)) resets_in_step++;
      reset_n = 1'b0;
      resets++;
      for (int c = 0; c < 4; c++) begin
        quality_model[c] = 0;
        accumulated_known[c] = 1'b0;
        next_symbol[c] = 0;
        frame_last[c] = -1;
        frame_abort[c] = -1;
      end
      cycle_in_job = -1000;
      gap = 5;
      written = 1'b0;
      repeat ($urandom_range(1, 4)) @(posedge clock);
      #1.0;
      reset_n = 1'b1;
      since_reset = 0;
    end
  end

  // CHECKS
  // Nothing is judged before the first reset has acted, since every register may start anywhere.
  always @(negedge clock) begin
    int hit;
    int expected;
    if (!started) begin
    end else if (reset_n) begin
      if (cycle_in_job == POWER_READY_CYCLE) begin
        checked_noise++;
        if (longint'(dut.noise) != noise_expected) begin
          $display("UNIT FAIL N %0d, expected %0d (channel %0d symbol %0d)", dut.noise, noise_expected, channel, symbol);
          errors++;
        end
      end
      if ((cycle_in_job > POWER_READY_CYCLE) && (int'(dut.step) == 3)) begin
        checked_level++;
        last_write_cycle = (cycle_in_job > last_write_cycle) ? cycle_in_job : last_write_cycle;
        written = 1'b1;
        if (int'(dut.level) != level_expected) begin
          $display("UNIT FAIL L %0d, expected %0d (channel %0d symbol %0d)", dut.level, level_expected, channel, symbol);
          errors++;
        end
      end
      if ((cycle_in_job == job_end - 1) && (symbol < 3) && ((symbol == 0) || accumulated_known[channel])) begin
        expected = (symbol == 0) ? level_expected : accumulated_model[channel] + level_expected;
        checked_sum++;
        if (int'(dut.accumulated[channel]) != expected) begin
          $display("UNIT FAIL acc[%0d] %0d, expected %0d (symbol %0d)", channel, dut.accumulated[channel], expected, symbol);
          errors++;
        end
      end
    end

    for (int c = 0; c < 4; c++) begin
      if (started && (int'(dut.link_quality[c]) != quality_model[c])) begin
        $display("UNIT FAIL LINK_QUALITY%0d %0d, expected %0d", c, dut.link_quality[c], quality_model[c]);
        errors++;
      end
    end
    if (event_frame_done) checked_update++;

    hit = request_sync && !acknowledge && !request_write && (request_address >= 8'h14) && (request_address <= 8'h17);
    expected = hit ? quality_model[request_address[1:0]] : 0;
    if (hit) reads++;
    if (hit && event_frame_done && (request_address[1:0] == frame_done_channel)) reads_in_update++;
    if (hit && (since_reset == 1)) reads_after_reset++;
    since_reset++;
    if (started && (int'(link_quality_read) != expected)) begin
      $display("UNIT FAIL read of %h gave %0d, expected %0d", request_address, link_quality_read, expected);
      errors++;
    end
    if (errors > 20) begin
      $display("UNIT FAIL too many errors");
      $finish;
    end
  end

  // END
  initial begin
    wait (job_count == JOBS);
    repeat (10) @(posedge clock);
    $display("checked N %0d, L %0d, acc %0d, LINK_QUALITY updates %0d (clamped high %0d, low %0d), N = 0 %0d",
             checked_noise, checked_level, checked_sum, checked_update, high_clamps, low_clamps, zero_noise);
    $display("reads %0d, in the cycle of their update %0d, in the first cycle after reset %0d", reads, reads_in_update,
             reads_after_reset);
    $display("resets %0d, %0d of them during a step; latest acc write in cycle %0d of a job", resets, resets_in_step,
             last_write_cycle);
    if ((errors == 0) && (reads_in_update > 0) && (reads_after_reset > 0) && (resets_in_step > 0) && (high_clamps > 0) &&
        (low_clamps > 0)) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #100ms;
    $display("UNIT FAIL watchdog");
    $finish;
  end

endmodule
