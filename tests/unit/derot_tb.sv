module derot_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real PI = 3.14159265358979323846;
  localparam int  LATENCY = 18;            // rotate_valid_in to rotate_valid_out
  localparam int  READY_LIMIT = 16;        // job_start to phase_ready, for any window
  localparam real TOLERANCE_FLOOR = 2.0;   // LSB per part, plus TOLERANCE_SLOPE times |ideal|
  localparam real TOLERANCE_SLOPE = 1.4e-4;

  logic clock = 1'b0;
  logic reset_n = 1'b0;

  always #4.1665 clock = !clock;

  // DEVICE
  logic        detect_valid = 1'b0;
  logic [1:0]  detect_channel = '0;
  logic [23:0] detect_ltf_start = '0;
  logic [20:0] detect_increment = '0;
  logic        job_start = 1'b0;
  logic [1:0]  job_channel = '0;
  logic [23:0] job_window = '0;
  logic        phase_ready;
  logic        rotate_valid_in = 1'b0;
  logic [6:0]  rotate_offset = '0;
  logic [63:0] rotate_data_in = '0;
  logic        rotate_valid_out;
  logic [63:0] rotate_data_out;
  logic        track_valid = 1'b0;
  logic [1:0]  track_channel = '0;
  logic [23:0] track_phase = '0;
  logic [3:0]  integral_shift = 4'd6;
  logic [3:0]  proportional_shift = 4'd1;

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
    .track_valid(track_valid),
    .track_channel(track_channel),
    .track_phase(track_phase),
    .integral_shift(integral_shift),
    .proportional_shift(proportional_shift)
  );

  // REFERENCE STATE
  longint phase [4];
  longint index [4];
  longint increment [4];
  int     errors = 0;
  real    gain;
  real    worst_error = 0.0;
  int     checked = 0;

  function automatic real magnitude(real value);
    return (value < 0.0) ? -value : value;
  endfunction

  function automatic real clip(real value);
    return (value > 32767.0) ? 32767.0 : (value < -32768.0) ? -32768.0 : value;
  endfunction

  function automatic longint wrap(longint value);
    return value & 64'hFFFFFF;
  endfunction

  function automatic longint arithmetic_shift(longint value, int shift);
    return value >>> shift;
  endfunction

  // SEQUENCES
  // Stimulus changes and results are sampled on the falling edge, away from the DUT's clock edge.
  task automatic detect(input int channel, input int ltf_start, input int step);
    @(negedge clock);
    detect_valid = 1'b1;
    detect_channel = 2'(channel);
    detect_ltf_start = 24'(ltf_start);
    detect_increment = 21'(step);
    @(negedge clock);
    detect_valid = 1'b0;
    phase[channel] = 0;
    index[channel] = wrap(ltf_start);
    increment[channel] = step;
  endtask

  function automatic longint saturate21(longint value);
    return (value > 1048575) ? 1048575 : (value < -1048576) ? -1048576 : value;
  endfunction

  task automatic model_track(input int channel, input int phi);
    increment[channel] = saturate21(increment[channel] + arithmetic_shift(-phi, integral_shift));
    phase[channel] = wrap(phase[channel] + arithmetic_shift(-phi, proportional_shift));
  endtask

  task automatic track(input int channel, input int phi);
    @(negedge clock);
    track_valid = 1'b1;
    track_channel = 2'(channel);
    track_phase = 24'(phi);
    @(negedge clock);
    track_valid = 1'b0;
    model_track(channel, phi);
  endtask

  // One job: phase_W, then a full window of random samples in the FFT's order, checked against exp().
  task automatic job(input string name, input int channel, input longint window, input real level);
    int     cycles;
    longint phase_window;
    longint step;
    logic [63:0] sent [128];
    logic [6:0]  offsets [128];
    int     received;
    phase_window = wrap(phase[channel] + increment[channel] * wrap(window - index[channel]));
    phase[channel] = phase_window;
    index[channel] = wrap(window);
    step = increment[channel];

    @(negedge clock);
    job_start = 1'b1;
    job_channel = 2'(channel);
    job_window = 24'(window);
    @(negedge clock);
    job_start = 1'b0;
    cycles = 1;
    while (!phase_ready) begin
      @(negedge clock);
      cycles++;
      if (cycles > 100) begin
        break;
      end
    end
    if (cycles > READY_LIMIT) begin
      $display("ERROR %s: phase_ready after %0d cycles", name, cycles);
      errors++;
    end

    for (int n = 0; n < 128; n++) begin
      int part [4];
      for (int p = 0; p < 4; p++) begin
        if (level == 0.0) begin
          part[p] = $urandom_range(65535) - 32768;
        end else begin
          real u1;
          real u2;
          u1 = (real'($urandom_range(1_000_000)) + 1.0) / 1_000_002.0;
          u2 = real'($urandom_range(1_000_000)) / 1_000_001.0;
          part[p] = int'(clip($floor(level * $sqrt(-2.0 * $ln(u1)) * $cos(2.0 * PI * u2) + 0.5)));
        end
      end
      sent[n] = {16'(part[3]), 16'(part[2]), 16'(part[1]), 16'(part[0])};
      offsets[n] = {7'(n)} ^ 7'($urandom_range(127));
    end

    // Offsets go in with rotate_valid_in, their data two cycles later, with gaps now and then.
    // The data and the check run just after the rising edge, the offsets change on the falling one.
    received = 0;
    fork
      begin
        int issued;
        issued = 0;
        while (issued < 128 + 2) begin
          @(negedge clock);
          if (issued < 128 && ($urandom_range(3) != 0)) begin
            rotate_valid_in = 1'b1;
            rotate_offset = offsets[issued];
            issued++;
          end else begin
            rotate_valid_in = 1'b0;
            if (issued >= 128) begin
              issued++;
            end
          end
        end
        rotate_valid_in = 1'b0;
      end
      begin
        logic [1:0] valid_delay;
        int data_index;
        valid_delay = '0;
        data_index = 0;
        repeat (400) begin
          @(posedge clock);
          #1;
          valid_delay = {valid_delay[0], rotate_valid_in};
          if (valid_delay[1]) begin
            rotate_data_in = sent[data_index];
            data_index++;
          end else begin
            rotate_data_in = 64'hDEAD_BEEF_DEAD_BEEF;
          end
        end
      end
      begin
        logic [LATENCY:1] expect_delay;
        expect_delay = '0;
        repeat (400) begin
          @(posedge clock);
          #2;
          expect_delay = {expect_delay[LATENCY-1:1], rotate_valid_in};
          if (rotate_valid_out !== expect_delay[LATENCY]) begin
            $display("ERROR %s: rotate_valid_out %b, expected %b", name, rotate_valid_out,
                     expect_delay[LATENCY]);
            errors++;
          end
          if (rotate_valid_out && received < 128) begin
            real angle;
            angle = 2.0 * PI * real'(wrap(phase_window + step * offsets[received])) / 16777216.0;
            for (int b = 0; b < 2; b++) begin
              real in_i;
              real in_q;
              real ideal_i;
              real ideal_q;
              real error_i;
              real error_q;
              real limit;
              in_i = real'($signed(sent[received][32*b +: 16]));
              in_q = real'($signed(sent[received][32*b+16 +: 16]));
              ideal_i = gain * (in_i * $cos(angle) - in_q * $sin(angle));
              ideal_q = gain * (in_i * $sin(angle) + in_q * $cos(angle));
              limit = TOLERANCE_FLOOR + TOLERANCE_SLOPE * $sqrt(ideal_i * ideal_i + ideal_q * ideal_q);
              error_i = real'($signed(rotate_data_out[32*b +: 16])) - clip(ideal_i);
              error_q = real'($signed(rotate_data_out[32*b+16 +: 16])) - clip(ideal_q);
              if (magnitude(error_i) > worst_error) begin
                worst_error = magnitude(error_i);
              end
              if (magnitude(error_q) > worst_error) begin
                worst_error = magnitude(error_q);
              end
              if (magnitude(error_i) > limit || magnitude(error_q) > limit) begin
                if (errors < 10) begin
                  $display("ERROR %s: sample %0d branch %0d got (%0d, %0d), expected (%.1f, %.1f)",
                           name, received, b, $signed(rotate_data_out[32*b +: 16]),
                           $signed(rotate_data_out[32*b+16 +: 16]), ideal_i, ideal_q);
                end
                errors++;
              end
              checked++;
            end
            received++;
          end
        end
      end
    join
    if (received != 128) begin
      $display("ERROR %s: %0d rotated samples, expected 128", name, received);
      errors++;
    end
    $display("%s: phase_W %h, phase_ready after %0d cycles", name, 24'(phase_window), cycles);
  endtask

  initial begin
    gain = 0.5;
    for (int i = 0; i < 14; i++) begin
      gain = gain * $sqrt(1.0 + 2.0 ** (-2 * i));
    end
    repeat (4) @(negedge clock);
    reset_n = 1'b1;
    repeat (2) @(negedge clock);

    // Detections, then a frame's jobs with loop updates between them.
    detect(0, 5000, -31250);
    detect(1, 16777100, 1048575);
    detect(2, 100, 0);
    detect(3, 9, -1048571);
    job("channel 0 LTF", 0, 5000 + 184, 2048.0);
    job("channel 0 symbol 0", 0, 5000 + 344, 2048.0);
    track(0, 40000);
    job("channel 0 symbol 1", 0, 5000 + 504, 2048.0);
    track(0, -8388608);
    job("channel 0 symbol 2", 0, 5000 + 664, 2048.0);
    proportional_shift = 4'd0;
    integral_shift = 4'd0;
    track(0, 8388607);
    job("channel 0 symbol 3, increment saturated", 0, 5000 + 824, 2048.0);
    proportional_shift = 4'd1;
    integral_shift = 4'd6;
    job("channel 1 index wrap", 1, 16777100 + 184, 0.0);
    job("channel 2 zero increment", 2, 100 + 184, 4096.0);
    job("channel 3 far window", 3, 9 + 262144, 2048.0);
    job("channel 3 farthest window", 3, 9 + 262144 + 16777215, 0.0);

    // A track update of the job's channel that is applied in the cycle in which the job's phase
    // is written back (one cycle after track_valid) reaches the reference but not the job.
    begin
      longint phase_window;
      phase_window = wrap(phase[2] + increment[2] * wrap(2000 - index[2]));
      @(negedge clock);
      job_start = 1'b1;
      job_channel = 2'd2;
      job_window = 24'd2000;
      @(negedge clock);
      job_start = 1'b0;
      while (!(u_derot.job_busy && (u_derot.span != 24'd0) && ((u_derot.span >> 2) == 24'd0))) begin
        @(negedge clock);
      end
      track_valid = 1'b1;
      track_channel = 2'd2;
      track_phase = 24'd123456;
      @(negedge clock);
      track_valid = 1'b0;
      if (!u_derot.job_finish || !u_derot.track_pending) begin
        $display("ERROR the track update does not meet the write-back");
        errors++;
      end
      @(negedge clock);
      if (u_derot.job_phase != 24'(phase_window)) begin
        $display("ERROR job phase %h, expected %h", u_derot.job_phase, 24'(phase_window));
        errors++;
      end
      phase[2] = phase_window;
      index[2] = 2000;
      model_track(2, 123456);
      job("channel 2 after a track in the write-back cycle", 2, 2160, 2048.0);
    end

    // A detection of the job's channel during the phase computation wins.
    begin
      @(negedge clock);
      job_start = 1'b1;
      job_channel = 2'd3;
      job_window = 24'd300000;
      @(negedge clock);
      job_start = 1'b0;
      detect_valid = 1'b1;
      detect_channel = 2'd3;
      detect_ltf_start = 24'd299000;
      detect_increment = 21'd777;
      @(negedge clock);
      detect_valid = 1'b0;
      while (!phase_ready) begin
        @(negedge clock);
      end
      phase[3] = 0;
      index[3] = 299000;
      increment[3] = 777;
      job("channel 3 after a detection during its job", 3, 299000 + 184, 2048.0);
    end

    $display("%0d rotated parts checked, largest error %.2f LSB", checked * 2, worst_error);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #1ms;
    $display("UNIT FAIL (time-out)");
    $finish;
  end

endmodule
