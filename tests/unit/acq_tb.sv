`timescale 1ps / 1ps

module acq_tb;

  localparam int PERIOD = 8333;
  localparam int CHANNELS = 4;
  localparam int STREAM = 2600;
  localparam int MOST_LINES = 4096;
  localparam int MODEL_LINES = 1200;     // past every model case's fall
  localparam int STF_LENGTH = 640;
  localparam int BODY_LENGTH = 400;
  localparam real SAMPLE_RATE = 4.0e6 / 3.0;
  localparam real PI = 3.14159265358979;
  localparam int T_TOLERANCE = 8;         // spread of the fall with a random body

  localparam longint ATAN_TABLE [16] = '{
    2097152, 1238021, 654136, 332050, 166669, 83416, 41718, 20860, 10430, 5215, 2608, 1304, 652, 326, 163, 81
  };

  logic        clock = 1'b0;
  logic        reset_n = 1'b0;
  logic        sample_valid = 1'b0;
  logic [1:0]  sample_channel = 2'd0;
  logic [63:0] sample_data = 64'd0;
  logic [23:0] sample_count [4];
  logic        new_sample_valid;
  logic [1:0]  new_sample_channel;
  logic [23:0] new_sample_index;
  logic [63:0] new_sample_data;
  logic        acq_read_request;
  logic [1:0]  acq_read_channel;
  logic [8:0]  acq_read_address;
  logic        acq_read_grant;
  logic        acq_read_valid;
  logic [63:0] acq_read_data;
  logic        fft_read_request = 1'b0;
  logic [1:0]  fft_read_channel = 2'd0;
  logic [8:0]  fft_read_address = 9'd0;
  logic        fft_read_grant;
  logic        fft_read_valid;
  logic [63:0] fft_read_data;
  logic [3:0]  channel_search = 4'd0;
  logic [15:0] energy_floor = 16'd2048;
  logic        detect_valid;
  logic [1:0]  detect_channel;
  logic [23:0] detect_ltf_start;
  logic [20:0] detect_increment;

  always #(PERIOD / 2) clock = ~clock;

  geode_ring_ctrl rings (
    .clock(clock),
    .reset_n(reset_n),
    .scan_enable(1'b0),
    .sample_valid(sample_valid),
    .sample_channel(sample_channel),
    .sample_data(sample_data),
    .sample_count0(sample_count[0]),
    .sample_count1(sample_count[1]),
    .sample_count2(sample_count[2]),
    .sample_count3(sample_count[3]),
    .new_sample_valid(new_sample_valid),
    .new_sample_channel(new_sample_channel),
    .new_sample_index(new_sample_index),
    .new_sample_data(new_sample_data),
    .acq_read_request(acq_read_request),
    .acq_read_channel(acq_read_channel),
    .acq_read_address(acq_read_address),
    .acq_read_grant(acq_read_grant),
    .acq_read_valid(acq_read_valid),
    .acq_read_data(acq_read_data),
    .fft_read_request(fft_read_request),
    .fft_read_channel(fft_read_channel),
    .fft_read_address(fft_read_address),
    .fft_read_grant(fft_read_grant),
    .fft_read_valid(fft_read_valid),
    .fft_read_data(fft_read_data)
  );

  geode_acq dut (
    .clock(clock),
    .reset_n(reset_n),
    .scan_enable(1'b0),
    .new_sample_valid(new_sample_valid),
    .new_sample_channel(new_sample_channel),
    .new_sample_index(new_sample_index),
    .new_sample_data(new_sample_data),
    .acq_read_request(acq_read_request),
    .acq_read_channel(acq_read_channel),
    .acq_read_address(acq_read_address),
    .acq_read_grant(acq_read_grant),
    .acq_read_valid(acq_read_valid),
    .acq_read_data(acq_read_data),
    .channel_search(channel_search),
    .energy_floor(energy_floor),
    .detect_valid(detect_valid),
    .detect_channel(detect_channel),
    .detect_ltf_start(detect_ltf_start),
    .detect_increment(detect_increment)
  );

  int errors = 0;

  task automatic error(input string message);
    errors++;
    if (errors <= 12) $display("ERROR %0t: %s", $time, message);
  endtask

  // STREAMS
  // Each channel carries two frames: noise, a synthetic STF of 40 periods of 16 samples with a
  // CFO, then a non-periodic body of the same power, on two branches with their own gain and noise.
  logic [63:0] stream [CHANNELS][MOST_LINES];
  int          stream_length [CHANNELS];
  int          stf_start [CHANNELS][2];
  real         cfo_hz [CHANNELS];
  real         rms [CHANNELS];
  real         snr_db [CHANNELS];

  function automatic real gaussian();
    real first;
    real second;
    first = (real'($urandom_range(1000000)) + 1.0) / 1000002.0;
    second = real'($urandom_range(1000000)) / 1000001.0;
    return $sqrt(-2.0 * $ln(first)) * $cos(2.0 * PI * second);
  endfunction

  function automatic logic [15:0] quantize(input real value);
    real rounded;
    rounded = value >= 0.0 ? value + 0.5 : value - 0.5;
    if (rounded > 32767.0) return 16'sd32767;
    if (rounded < -32768.0) return -16'sd32768;
    return 16'($rtoi(rounded));
  endfunction

  task automatic build_stream(input int c);
    real stf_re [16];
    real stf_im [16];
    real power;
    real gain_re [2];
    real gain_im [2];
    real noise;
    real step;
    bit  negative [12];

    // Tones at multiples of 8 bins of a 128-point transform repeat every 16 samples.
    for (int k = 0; k < 12; k++) negative[k] = $urandom_range(1);
    power = 0.0;
    for (int n = 0; n < 16; n++) begin
      stf_re[n] = 0.0;
      stf_im[n] = 0.0;
      for (int k = 0; k < 12; k++) begin
        int  tone;
        real sign;
        real phase;
        tone = k < 6 ? -48 + 8 * k : 8 + 8 * (k - 6);
        sign = negative[k] ? -1.0 : 1.0;
        phase = 2.0 * PI * real'(tone * n) / 128.0;
        stf_re[n] += sign * ($cos(phase) - $sin(phase));
        stf_im[n] += sign * ($cos(phase) + $sin(phase));
      end
      power += stf_re[n] * stf_re[n] + stf_im[n] * stf_im[n];
    end
    for (int n = 0; n < 16; n++) begin
      stf_re[n] *= rms[c] / $sqrt(power / 32.0);
      stf_im[n] *= rms[c] / $sqrt(power / 32.0);
    end

    for (int b = 0; b < 2; b++) begin
      real magnitude;
      real angle;
      magnitude = 0.6 + 0.1 * real'($urandom_range(8));
      angle = 2.0 * PI * real'($urandom_range(999)) / 1000.0;
      gain_re[b] = magnitude * $cos(angle);
      gain_im[b] = magnitude * $sin(angle);
    end
    noise = rms[c] * $pow(10.0, -snr_db[c] / 20.0);
    step = 2.0 * PI * cfo_hz[c] / SAMPLE_RATE;

    for (int n = 0; n < STREAM; n++) begin
      real signal_re;
      real signal_im;
      real rotated_re;
      real rotated_im;
      logic [15:0] part [4];
      signal_re = 0.0;
      signal_im = 0.0;
      for (int f = 0; f < 2; f++) begin
        int offset;
        offset = n - stf_start[c][f];
        if (offset >= 0 && offset < STF_LENGTH) begin
          signal_re = stf_re[offset % 16];
          signal_im = stf_im[offset % 16];
        end else if (offset >= STF_LENGTH && offset < STF_LENGTH + BODY_LENGTH) begin
          signal_re = rms[c] * gaussian();
          signal_im = rms[c] * gaussian();
        end
      end
      rotated_re = signal_re * $cos(step * n) - signal_im * $sin(step * n);
      rotated_im = signal_re * $sin(step * n) + signal_im * $cos(step * n);
      for (int b = 0; b < 2; b++) begin
        part[2 * b] = quantize(gain_re[b] * rotated_re - gain_im[b] * rotated_im + noise * gaussian());
        part[2 * b + 1] = quantize(gain_re[b] * rotated_im + gain_im[b] * rotated_re + noise * gaussian());
      end
      stream[c][n] = {part[3], part[2], part[1], part[0]};
    end
    stream_length[c] = STREAM;
  endtask

  // REFERENCE
  // The specification's recursions on the samples as written into the rings, with the same start,
  // restart and stop rules, and the CORDIC of the unit note in integer arithmetic.
  typedef struct {
    bit          searching;
    bit          search_last;
    int          k;
    longint      p_re;
    longint      p_im;
    longint      r;
    int          run;
    bit          armed;
    longint      latched_re;
    longint      latched_im;
  } reference_state;

  reference_state state [CHANNELS];
  int             reduced_re [CHANNELS][2][1 << 16];
  int             reduced_im [CHANNELS][2][1 << 16];
  int             expected_t [CHANNELS][$];
  int             expected_increment [CHANNELS][$];
  int             expected_time [CHANNELS][$];
  int             detections [CHANNELS];
  int             cycle = 0;
  int             worst_latency = 0;

  function automatic int reduce(input logic [15:0] value);
    int rounded;
    rounded = (int'(signed'(value)) + 32) >>> 6;
    if (rounded > 511) return 511;
    if (rounded < -511) return -511;
    return rounded;
  endfunction

  function automatic longint angle_of(input longint x, input longint y);
    longint z;
    longint next_x;
    if (x == 0 && y == 0) return 0;
    z = 0;
    if (x < 0) begin
      x = -x;
      y = -y;
      z = 1 << 23;
    end
    x = x <<< 4;
    y = y <<< 4;
    for (int i = 0; i < 16; i++) begin
      if (y >= 0) begin
        next_x = x + (y >>> i);
        y = y - (x >>> i);
        z = z + ATAN_TABLE[i];
      end else begin
        next_x = x - (y >>> i);
        y = y + (x >>> i);
        z = z - ATAN_TABLE[i];
      end
      x = next_x;
    end
    return z & 24'hFFFFFF;
  endfunction

  function automatic longint magnitude(input longint re, input longint im);
    longint a;
    longint b;
    a = re < 0 ? -re : re;
    b = im < 0 ? -im : im;
    return a >= b ? a + (b >>> 1) : b + (a >>> 1);
  endfunction

  task automatic reference_start(input int c);
    state[c].k = 0;
    state[c].p_re = 0;
    state[c].p_im = 0;
    state[c].r = 0;
    state[c].run = 0;
    state[c].armed = 0;
    state[c].latched_re = 0;
    state[c].latched_im = 0;
  endtask

  task automatic reference_sample(input int c, input int n, input logic [63:0] word);
    int index;
    int u_re [2];
    int u_im [2];
    int v_re [2];
    int v_im [2];
    index = n % (1 << 16);
    for (int b = 0; b < 2; b++) begin
      reduced_re[c][b][index] = reduce(word[32 * b +: 16]);
      reduced_im[c][b][index] = reduce(word[32 * b + 16 +: 16]);
      u_re[b] = state[c].k >= 16 ? reduced_re[c][b][(n - 16) % (1 << 16)] : 0;
      u_im[b] = state[c].k >= 16 ? reduced_im[c][b][(n - 16) % (1 << 16)] : 0;
      v_re[b] = state[c].k >= 32 ? reduced_re[c][b][(n - 32) % (1 << 16)] : 0;
      v_im[b] = state[c].k >= 32 ? reduced_im[c][b][(n - 32) % (1 << 16)] : 0;
      state[c].p_re += reduced_re[c][b][index] * u_re[b] + reduced_im[c][b][index] * u_im[b]
                       - (u_re[b] * v_re[b] + u_im[b] * v_im[b]);
      state[c].p_im += reduced_im[c][b][index] * u_re[b] - reduced_re[c][b][index] * u_im[b]
                       - (u_im[b] * v_re[b] - u_re[b] * v_im[b]);
      state[c].r += u_re[b] * u_re[b] + u_im[b] * u_im[b] - v_re[b] * v_re[b] - v_im[b] * v_im[b];
    end

    if (state[c].k >= 31) begin
      longint mag;
      bit     plateau;
      mag = magnitude(state[c].p_re, state[c].p_im);
      plateau = 2 * mag >= state[c].r && state[c].r >= longint'(energy_floor);
      if (!state[c].armed) begin
        state[c].run = plateau ? state[c].run + 1 : 0;
        if (state[c].run == 64) state[c].armed = 1;
      end else if (!plateau) begin
        longint phase;
        longint increment;
        phase = angle_of(state[c].latched_re, state[c].latched_im);
        if (phase >= (1 << 23)) phase -= (1 << 24);
        increment = (-phase + 8) >>> 4;
        expected_t[c].push_back((n - 2) & 24'hFFFFFF);
        expected_increment[c].push_back(int'(increment));
        expected_time[c].push_back(cycle);
        state[c].searching = 0;
      end else if (4 * mag >= 3 * state[c].r) begin
        state[c].latched_re += state[c].p_re;
        state[c].latched_im += state[c].p_im;
      end
    end
    state[c].k++;
  endtask

  // The monitor sees each written sample with the values before the clock edge, as the engine does.
  int collisions = 0;

  always @(posedge clock) begin
    if (reset_n) begin
      cycle++;
      for (int c = 0; c < CHANNELS; c++) begin
        bit start;
        start = channel_search[c] && !state[c].search_last;
        if (!channel_search[c]) state[c].searching = 0;
        if (start) begin
          state[c].searching = 1;
          reference_start(c);
        end
        if (new_sample_valid && new_sample_channel == 2'(c) && state[c].searching) begin
          if (dut.collision[c]) begin
            collisions++;
            reference_start(c);
          end
          reference_sample(c, int'(new_sample_index), new_sample_data);
        end
        state[c].search_last = channel_search[c];
      end

      if (detect_valid) begin
        int c;
        c = int'(detect_channel);
        detections[c]++;
        if (expected_t[c].size() == 0) begin
          error($sformatf("channel %0d detected at T = %0d without a reference detection", c, detect_ltf_start));
        end else begin
          int t;
          int increment;
          int latency;
          t = expected_t[c].pop_front();
          increment = expected_increment[c].pop_front();
          latency = cycle - expected_time[c].pop_front();
          if (latency > worst_latency) worst_latency = latency;
          if (int'(detect_ltf_start) != t || int'(signed'(detect_increment)) != increment)
            error($sformatf("channel %0d detected T = %0d increment %0d, reference T = %0d increment %0d",
                            c, detect_ltf_start, signed'(detect_increment), t, increment));
          if (model_case[c] >= 0) check_model(c, int'(detect_ltf_start), int'(signed'(detect_increment)));
          else check_ideal(c, int'(detect_ltf_start), int'(signed'(detect_increment)));
        end
      end
    end
  end

  // IDEAL VALUES
  // With a body that is not correlated at lag 16, P falls to half of R about 8 samples after the STF
  // ends, so the ideal T is the STF end plus 6. The increment is -CFO / sample rate in 2^-24 turns
  // per sample.
  int   frame_base [CHANNELS];       // ring index of stream line 0
  int   frames_seen [CHANNELS];
  int   increment_tolerance [CHANNELS];
  int   worst_t_error = 0;
  int   worst_increment_error = 0;

  task automatic check_ideal(input int c, input int t, input int increment);
    int  ideal_t;
    int  ideal_increment;
    int  t_error;
    int  increment_error;
    if (frames_seen[c] > 1) return;
    ideal_t = frame_base[c] + stf_start[c][frames_seen[c]] + STF_LENGTH + 6;
    ideal_increment = $rtoi(-cfo_hz[c] / SAMPLE_RATE * 16777216.0);
    t_error = t - ideal_t;
    increment_error = increment - ideal_increment;
    if (t_error < 0) t_error = -t_error;
    if (increment_error < 0) increment_error = -increment_error;
    if (t_error > worst_t_error) worst_t_error = t_error;
    if (increment_error > worst_increment_error) worst_increment_error = increment_error;
    $display("acq: channel %0d frame %0d T %0d (ideal %0d) increment %0d (ideal %0d)", c, frames_seen[c], t, ideal_t,
             increment, ideal_increment);
    if (t_error > T_TOLERANCE) error($sformatf("channel %0d T off by %0d samples", c, t_error));
    if (increment_error > increment_tolerance[c]) error($sformatf("channel %0d increment off by %0d", c, increment_error));
    frames_seen[c]++;
  endtask

  // MODEL VECTORS
  // tests/cases/unit/acq.txt holds the reference model's T and increment for each test case,
  // searched from line 0 of tests/cases/NAME.samples.hex.
  localparam int MODEL_CASES = 15;
  string model_name [MODEL_CASES];
  int    model_t [MODEL_CASES];
  int    model_increment [MODEL_CASES];
  int    model_count = 0;
  int    model_case [CHANNELS] = '{-1, -1, -1, -1};
  int    model_checked = 0;
  logic [63:0] case_words [MOST_LINES];

  task automatic read_model();
    int    file;
    string text;
    file = $fopen("tests/cases/unit/acq.txt", "r");
    if (file == 0) begin
      error("cannot read tests/cases/unit/acq.txt");
      return;
    end
    while (!$feof(file) && model_count < MODEL_CASES) begin
      string name;
      int    t;
      int    increment;
      int    armed;
      int    fall;
      if ($fgets(text, file) == 0) break;
      if (text.len() == 0 || text[0] == "#") continue;
      if ($sscanf(text, "%s %d %d %d %d", name, t, increment, armed, fall) != 5) begin
        error({"unparsed line in acq.txt: ", text});
        continue;
      end
      model_name[model_count] = name;
      model_t[model_count] = t;
      model_increment[model_count] = increment;
      model_count++;
    end
    $fclose(file);
    if (model_count != MODEL_CASES) error($sformatf("acq.txt holds %0d cases, expected %0d", model_count, MODEL_CASES));
  endtask

  task automatic load_case(input int c, input int id);
    string path;
    path = {"tests/cases/", model_name[id], ".samples.hex"};
    case_words[MODEL_LINES - 1] = 64'hdead_beef_dead_beef;
    $readmemh(path, case_words);
    if (case_words[MODEL_LINES - 1] === 64'hdead_beef_dead_beef) error({"cannot read ", path});
    for (int n = 0; n < MODEL_LINES; n++) stream[c][n] = case_words[n];
    stream_length[c] = MODEL_LINES;
    model_case[c] = id;
  endtask

  task automatic check_model(input int c, input int t, input int increment);
    int id;
    id = model_case[c];
    model_checked++;
    $display("acq: %-10s T %0d (model %0d) increment %0d (model %0d)", model_name[id], t, model_t[id], increment,
             model_increment[id]);
    if (t != model_t[id] || increment != model_increment[id])
      error($sformatf("%s differs from the model", model_name[id]));
  endtask

  // FEEDER
  // Every period the samples of all four channels arrive within a few cycles, in a shuffled order.
  int line [CHANNELS];
  int sample_period = 90;
  int burst_channel = -1;
  int burst_at = -1;

  task automatic write_sample(input int c);
    @(negedge clock);
    sample_valid = 1;
    sample_channel = 2'(c);
    sample_data = stream[c][line[c] % stream_length[c]];
    line[c]++;
  endtask

  task automatic idle_cycles(input int count);
    for (int k = 0; k < count; k++) begin
      @(negedge clock);
      sample_valid = 0;
    end
  endtask

  task automatic run_periods(input int periods);
    for (int p = 0; p < periods; p++) begin
      int order [CHANNELS];
      int used;
      for (int c = 0; c < CHANNELS; c++) order[c] = c;
      order.shuffle();
      used = 0;
      for (int k = 0; k < CHANNELS; k++) begin
        int gap;
        gap = $urandom_range(2);
        idle_cycles(gap);
        write_sample(order[k]);
        used += gap + 1;
        // A burst sends a channel's next samples in the following cycles.
        if (order[k] == burst_channel && line[order[k]] == burst_at) begin
          write_sample(order[k]);
          write_sample(order[k]);
          used += 2;
        end
      end
      idle_cycles(sample_period - used);
    end
  endtask

  // Random FFT reads hold the other read port busy.
  always @(negedge clock) begin
    if (fft_read_request && fft_read_grant) fft_read_request = 0;
    if (!fft_read_request && $urandom_range(3) == 0) begin
      fft_read_request = 1;
      fft_read_channel = 2'($urandom_range(3));
      fft_read_address = 9'($urandom_range(511));
    end
  end

  // The scheduler's part: a detected channel has its search bit cleared and set again.
  bit research = 1;

  always @(negedge clock) begin
    if (detect_valid && research) begin
      channel_search[detect_channel] = 0;
      @(negedge clock);
      @(negedge clock);
      channel_search[detect_channel] = 1;
    end
  end

  // SCENARIOS
  // The floor is changed only while no sample is in the engine, as the reference reads it at the write.
  task automatic quiet();
    do begin
      idle_cycles(1);
    end while (dut.busy || dut.slot_valid != 0 || dut.detect_step != 0 || dut.operand_valid || dut.product_valid ||
               dut.term_valid);
  endtask

  task automatic start_scenario();
    @(negedge clock);
    reset_n = 0;
    channel_search = 4'd0;
    sample_valid = 0;
    repeat (3) @(negedge clock);
    reset_n = 1;
    for (int c = 0; c < CHANNELS; c++) begin
      state[c].searching = 0;
      state[c].search_last = 0;
      line[c] = 0;
      frame_base[c] = 0;
      frames_seen[c] = 0;
    end
  endtask

  task automatic finish_scenario(input string name, input int expected [CHANNELS]);
    idle_cycles(3000);
    for (int c = 0; c < CHANNELS; c++) begin
      if (expected_t[c].size() != 0) error($sformatf("%s: channel %0d has %0d reference detections not reported", name,
                                                     c, expected_t[c].size()));
      if (detections[c] != expected[c]) error($sformatf("%s: channel %0d detected %0d frames, expected %0d", name, c,
                                                        detections[c], expected[c]));
      expected_t[c].delete();
      expected_increment[c].delete();
      expected_time[c].delete();
      detections[c] = 0;
    end
  endtask

  int expected_frames [CHANNELS];

  task automatic sample_sequence_model();
    research = 0;
    sample_period = 90;
    burst_channel = -1;
    for (int first = 0; first < model_count; first += CHANNELS) begin
      start_scenario();
      for (int c = 0; c < CHANNELS; c++) begin
        if (first + c < model_count) begin
          load_case(c, first + c);
          expected_frames[c] = 1;
        end else begin
          model_case[c] = -1;
          expected_frames[c] = 0;
        end
      end
      for (int c = 0; c < CHANNELS; c++) channel_search[c] = model_case[c] >= 0;
      run_periods(MODEL_LINES);
      finish_scenario("model cases", expected_frames);
    end
    for (int c = 0; c < CHANNELS; c++) model_case[c] = -1;
    if (model_checked != MODEL_CASES) error($sformatf("%0d model cases checked", model_checked));
  endtask

  initial begin
    // Scenario 1: four searching channels at 120 MHz, a sample every 90 cycles each.
    cfo_hz = '{12000.0, -10000.0, 3000.0, -25000.0};
    rms = '{2048.0, 512.0, 4096.0, 1024.0};
    snr_db = '{20.0, 12.0, 20.0, 10.0};
    increment_tolerance = '{1000, 3000, 1000, 4000};
    for (int c = 0; c < CHANNELS; c++) begin
      stf_start[c][0] = 200 + 37 * c;
      stf_start[c][1] = 1500 + 23 * c;
      build_stream(c);
    end
    start_scenario();
    run_periods(40);
    channel_search = 4'b1111;
    run_periods(STREAM - 40);
    expected_frames = '{2, 2, 2, 2};
    finish_scenario("four channels", expected_frames);

    // Scenario 2: two searching channels at 60 MHz (45 cycles), the other rings written too, a
    // burst that restarts channel 1 inside its STF, a search restarted by the scheduler on
    // channel 0 inside its STF, and an energy floor above both second frames.
    sample_period = 45;
    cfo_hz = '{-8000.0, 5000.0, 0.0, 0.0};
    rms = '{1024.0, 1024.0, 2048.0, 2048.0};
    snr_db = '{15.0, 20.0, 20.0, 20.0};
    increment_tolerance = '{2000, 1000, 1000, 1000};
    for (int c = 0; c < CHANNELS; c++) begin
      stf_start[c][0] = 300 + 11 * c;
      stf_start[c][1] = 1600;
      build_stream(c);
    end
    start_scenario();
    channel_search = 4'b0011;
    burst_channel = 1;
    burst_at = 600;
    run_periods(500);
    channel_search[0] = 0;
    run_periods(1);
    channel_search[0] = 1;
    run_periods(1000);
    quiet();
    energy_floor = 16'hFFFF;
    run_periods(STREAM - 1501);
    quiet();
    energy_floor = 16'd2048;
    expected_frames = '{1, 1, 0, 0};
    finish_scenario("two channels", expected_frames);

    // Scenario 3: the model's test cases, four at a time at 120 MHz, each searched from line 0.
    read_model();
    sample_sequence_model();

    $display("acq: worst T error %0d, worst increment error %0d, worst report latency %0d cycles, restarts %0d",
             worst_t_error, worst_increment_error, worst_latency, collisions);
    if (collisions != 1) error($sformatf("%0d restarts by a full slot, expected the one of the burst", collisions));
    if (errors == 0) $display("UNIT PASS");
    else $display("UNIT FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
