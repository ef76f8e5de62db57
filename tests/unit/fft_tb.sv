module fft_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real PI = 3.14159265358979323846;
  localparam real TOLERANCE_COMPONENT = 6.0;  // LSB, each part of each bin
  localparam real TOLERANCE_RMS = 1.5;        // LSB, error magnitude over the 256 bins of a job
  localparam int CYCLE_LIMIT = 1024;

  logic clock = 1'b0;
  logic reset_n = 1'b0;

  always #4.1665 clock = !clock;

  // DEVICES
  logic        detect_valid = 1'b0;
  logic [1:0]  detect_channel = '0;
  logic [23:0] detect_ltf_start = '0;
  logic [20:0] detect_increment = '0;
  logic        job_start = 1'b0;
  logic [1:0]  job_channel = '0;
  logic [23:0] job_window = '0;
  logic        phase_ready;
  logic        fft_start = 1'b0;
  logic        fft_done;
  logic        fft_read_request;
  logic [1:0]  fft_read_channel;
  logic [8:0]  fft_read_address;
  logic        fft_read_grant;
  logic        fft_read_valid;
  logic [63:0] fft_read_data;
  logic        rotate_valid_in;
  logic [6:0]  rotate_offset;
  logic [63:0] rotate_data_in;
  logic        rotate_valid_out;
  logic [63:0] rotate_data_out;
  logic        tone_read_request = 1'b0;
  logic [6:0]  tone_read_bin = '0;
  logic        tone_read_valid;
  logic [31:0] tone_y0;
  logic [31:0] tone_y1;

  geode_derot u_derot (
    .clock(clock),
    .reset_n(reset_n),
    .scan_enable(1'b0),
    .detect_valid(detect_valid),
    .detect_channel(detect_channel),
    .detect_ltf_start(detect_ltf_start),
    .detect_increment(detect_increment),
    .job_start(job_start),
    .job_channel(job_channel),
    .job_window(job_window),
    .phase_ready(phase_ready),
    .rotate_valid_in(rotate_valid_in),
    .rotate_offset(rotate_offset),
    .rotate_data_in(rotate_data_in),
    .rotate_valid_out(rotate_valid_out),
    .rotate_data_out(rotate_data_out),
    .track_valid(1'b0),
    .track_channel(2'd0),
    .track_phase(24'd0),
    .integral_shift(4'd6),
    .proportional_shift(4'd1)
  );

  geode_fft u_fft (
    .clock(clock),
    .reset_n(reset_n),
    .scan_enable(1'b0),
    .fft_start(fft_start),
    .job_channel(job_channel),
    .job_window(job_window),
    .fft_done(fft_done),
    .fft_read_request(fft_read_request),
    .fft_read_channel(fft_read_channel),
    .fft_read_address(fft_read_address),
    .fft_read_grant(fft_read_grant),
    .fft_read_valid(fft_read_valid),
    .fft_read_data(fft_read_data),
    .rotate_valid_in(rotate_valid_in),
    .rotate_offset(rotate_offset),
    .rotate_data_in(rotate_data_in),
    .rotate_valid_out(rotate_valid_out),
    .rotate_data_out(rotate_data_out),
    .tone_read_request(tone_read_request),
    .tone_read_bin(tone_read_bin),
    .tone_read_valid(tone_read_valid),
    .tone_y0(tone_y0),
    .tone_y1(tone_y1)
  );

  // RING PORT MODEL
  // The writer and the acquisition engine take the ring in a random share of the cycles.
  logic [63:0] ring [4][512];
  int          stall_percent = 0;
  logic        ring_busy = 1'b0;
  logic [63:0] ring_data [2];
  logic [1:0]  ring_valid = '0;
  int          ungranted_changes = 0;
  logic        request_held = 1'b0;
  logic [10:0] request_seen = '0;

  assign fft_read_grant = fft_read_request && !ring_busy;
  assign fft_read_valid = ring_valid[1];
  assign fft_read_data = ring_data[1];

  always @(negedge clock) begin
    ring_busy <= ($urandom_range(99) < stall_percent);
  end

  always @(posedge clock) begin
    ring_valid <= {ring_valid[0], fft_read_grant};
    ring_data[1] <= ring_data[0];
    if (fft_read_grant) begin
      ring_data[0] <= ring[fft_read_channel][fft_read_address];
    end
    if (request_held && fft_read_request && (request_seen != {fft_read_channel, fft_read_address})) begin
      ungranted_changes++;
    end
    request_held <= fft_read_request && !fft_read_grant;
    request_seen <= {fft_read_channel, fft_read_address};
  end

  // REFERENCE
  int   errors = 0;
  real  sample_i [2][128];
  real  sample_q [2][128];
  logic [31:0] tone_bins [2][128];      // tone_y0 and tone_y1 of a job, by bin
  int   worst_cycles = 0;
  real  worst_component = 0.0;
  real  worst_rms = 0.0;

  function automatic real magnitude(real value);
    return (value < 0.0) ? -value : value;
  endfunction

  function automatic int clip16(real value);
    if (value > 32767.0) begin
      return 32767;
    end
    if (value < -32768.0) begin
      return -32768;
    end
    return int'($floor(value + 0.5));
  endfunction

  // Gaussian samples at a per-component RMS by the Box-Muller method.
  function automatic real gaussian(real rms);
    real u1;
    real u2;
    u1 = (real'($urandom_range(1_000_000)) + 1.0) / 1_000_002.0;
    u2 = real'($urandom_range(1_000_000)) / 1_000_001.0;
    return rms * $sqrt(-2.0 * $ln(u1)) * $cos(2.0 * PI * u2);
  endfunction

  task automatic fill_window(input int channel, input int window, input int kind, input real level);
    real frequency [2];
    real start [2];
    for (int b = 0; b < 2; b++) begin
      frequency[b] = (real'($urandom_range(12800)) - 6400.0) / 100.0;
      start[b] = 2.0 * PI * real'($urandom_range(999)) / 1000.0;
    end
    for (int n = 0; n < 128; n++) begin
      logic [63:0] word;
      for (int b = 0; b < 2; b++) begin
        int part_i;
        int part_q;
        if (kind == 0) begin
          part_i = clip16(gaussian(level));
          part_q = clip16(gaussian(level));
        end else begin
          part_i = clip16(level * $sqrt(2.0) * $cos(start[b] + 2.0 * PI * frequency[b] * n / 128.0));
          part_q = clip16(level * $sqrt(2.0) * $sin(start[b] + 2.0 * PI * frequency[b] * n / 128.0));
        end
        sample_i[b][n] = real'(part_i);
        sample_q[b][n] = real'(part_q);
        word[32*b +: 32] = {16'(part_q), 16'(part_i)};
      end
      ring[channel][(window + n) % 512] = word;
    end
  endtask

  // Bin k of branch b is the DFT of r(n) exp(j 2 pi theta(n) / 2^24) divided by 16.
  task automatic check_bins(input string name, input longint phase, input longint increment);
    real  rotated_i [128];
    real  rotated_q [128];
    real  square_sum;
    real  largest;
    int   job_errors;
    square_sum = 0.0;
    largest = 0.0;
    job_errors = 0;
    for (int b = 0; b < 2; b++) begin
      for (int n = 0; n < 128; n++) begin
        real angle;
        angle = 2.0 * PI * real'((phase + increment * n) & 64'hFFFFFF) / 16777216.0;
        rotated_i[n] = sample_i[b][n] * $cos(angle) - sample_q[b][n] * $sin(angle);
        rotated_q[n] = sample_i[b][n] * $sin(angle) + sample_q[b][n] * $cos(angle);
      end
      for (int k = 0; k < 128; k++) begin
        real expect_i;
        real expect_q;
        real error_i;
        real error_q;
        logic [31:0] word;
        expect_i = 0.0;
        expect_q = 0.0;
        for (int n = 0; n < 128; n++) begin
          real angle;
          angle = -2.0 * PI * real'((k * n) % 128) / 128.0;
          expect_i += rotated_i[n] * $cos(angle) - rotated_q[n] * $sin(angle);
          expect_q += rotated_i[n] * $sin(angle) + rotated_q[n] * $cos(angle);
        end
        word = tone_bins[b][k];
        error_i = real'($signed(word[15:0])) - expect_i / 16.0;
        error_q = real'($signed(word[31:16])) - expect_q / 16.0;
        square_sum += error_i * error_i + error_q * error_q;
        if (magnitude(error_i) > largest) begin
          largest = magnitude(error_i);
        end
        if (magnitude(error_q) > largest) begin
          largest = magnitude(error_q);
        end
        if ((magnitude(error_i) > TOLERANCE_COMPONENT) || (magnitude(error_q) > TOLERANCE_COMPONENT)) begin
          if (job_errors < 4) begin
            $display("ERROR %s branch %0d bin %0d: got (%0d, %0d), expected (%.1f, %.1f)", name, b, k,
                     $signed(word[15:0]), $signed(word[31:16]), expect_i / 16.0, expect_q / 16.0);
          end
          job_errors++;
        end
      end
    end
    if ($sqrt(square_sum / 256.0) > TOLERANCE_RMS) begin
      $display("ERROR %s: error RMS %.2f LSB", name, $sqrt(square_sum / 256.0));
      job_errors++;
    end
    if (largest > worst_component) begin
      worst_component = largest;
    end
    if ($sqrt(square_sum / 256.0) > worst_rms) begin
      worst_rms = $sqrt(square_sum / 256.0);
    end
    $display("%s: largest error %.2f LSB, RMS %.2f LSB", name, largest, $sqrt(square_sum / 256.0));
    errors += job_errors;
  endtask

  // SEQUENCES
  // Stimulus changes and results are sampled on the falling edge, away from the DUT's clock edge.
  longint expect_phase [4];
  longint expect_index [4];
  longint expect_increment [4];

  task automatic detect(input int channel, input int ltf_start, input int increment);
    @(negedge clock);
    detect_valid <= 1'b1;
    detect_channel <= 2'(channel);
    detect_ltf_start <= 24'(ltf_start);
    detect_increment <= 21'(increment);
    @(negedge clock);
    detect_valid <= 1'b0;
    expect_phase[channel] = 0;
    expect_index[channel] = ltf_start;
    expect_increment[channel] = increment;
  endtask

  task automatic read_tones();
    int received;
    received = 0;
    for (int k = 0; k < 130; k++) begin
      @(negedge clock);
      tone_read_request <= (k < 128);
      tone_read_bin <= 7'(k);
      if (tone_read_valid) begin
        tone_bins[0][received] = tone_y0;
        tone_bins[1][received] = tone_y1;
        received++;
      end
    end
    @(negedge clock);
    tone_read_request <= 1'b0;
    while (received < 128) begin
      if (tone_read_valid) begin
        tone_bins[0][received] = tone_y0;
        tone_bins[1][received] = tone_y1;
        received++;
      end
      @(negedge clock);
    end
  endtask

  task automatic run_job(input string name, input int channel, input int window, input int kind,
                         input real level, input int stalls);
    int cycles;
    longint phase_window;
    fill_window(channel, window, kind, level);
    stall_percent = stalls;
    phase_window = (expect_phase[channel] +
                    expect_increment[channel] * ((window - expect_index[channel]) & 24'hFFFFFF)) & 24'hFFFFFF;
    expect_phase[channel] = phase_window;
    expect_index[channel] = window;

    @(negedge clock);
    job_start <= 1'b1;
    job_channel <= 2'(channel);
    job_window <= 24'(window);
    @(negedge clock);
    job_start <= 1'b0;
    while (!phase_ready) begin
      @(negedge clock);
    end
    if (u_derot.job_phase != 24'(phase_window)) begin
      $display("ERROR %s: phase_W %h, expected %h", name, u_derot.job_phase, 24'(phase_window));
      errors++;
    end

    @(negedge clock);
    fft_start <= 1'b1;
    @(negedge clock);
    fft_start <= 1'b0;
    cycles = 1;
    while (!fft_done) begin
      @(negedge clock);
      cycles++;
    end
    stall_percent = 0;
    $display("%s: %0d cycles from fft_start to fft_done (%0d%% ring stalls)", name, cycles, stalls);
    if (cycles > worst_cycles) begin
      worst_cycles = cycles;
    end
    if (cycles > CYCLE_LIMIT) begin
      $display("ERROR %s: %0d cycles, more than %0d", name, cycles, CYCLE_LIMIT);
      errors++;
    end
    read_tones();
    check_bins(name, phase_window, expect_increment[channel]);
  endtask

  initial begin
    repeat (4) @(negedge clock);
    reset_n <= 1'b1;
    repeat (2) @(negedge clock);

    detect(0, 1000, 3000);
    detect(1, 16777000, -250000);
    detect(2, 4321, 0);
    detect(3, 77, 1048575);

    run_job("noise channel 0", 0, 1184, 0, 2048.0, 0);
    run_job("noise channel 0 next symbol", 0, 1344, 0, 2048.0, 25);
    run_job("tone channel 1 index wrap", 1, 16777000 + 184 - 16777216 + 300, 1, 2048.0, 10);
    run_job("noise channel 2", 2, 4321 + 184, 0, 2048.0, 30);
    run_job("tone channel 3", 3, 77 + 184, 1, 2048.0, 0);
    run_job("tone channel 3 next symbol", 3, 77 + 344, 1, 2048.0, 25);
    run_job("noise channel 1 ring wrap", 1, 460, 0, 2048.0, 15);
    run_job("noise channel 0 at 4096", 0, 1504, 0, 4096.0, 10);

    if (ungranted_changes != 0) begin
      $display("ERROR %0d ungranted requests changed before their grant", ungranted_changes);
      errors++;
    end
    $display("largest cycles per job %0d (limit %0d), largest error %.2f LSB, largest job RMS %.2f LSB",
             worst_cycles, CYCLE_LIMIT, worst_component, worst_rms);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("UNIT FAIL (time-out)");
    $finish;
  end

endmodule
