module comb_tb;
  import geode_phy_pkg::*;

  logic        clock = 1'b0;
  logic        reset_n = 1'b0;
  logic        comb_start = 1'b0;
  logic [1:0]  job_channel = '0;
  logic [1:0]  job_mcs = '0;
  logic [10:0] job_symbol = '0;
  logic        comb_done;
  logic        comb_tone_read_request;
  logic [6:0]  comb_tone_read_bin;
  logic        tone_read_valid;
  logic [31:0] tone_y0;
  logic [31:0] tone_y1;
  logic        estimate_read_request;
  logic [8:0]  estimate_read_address;
  logic        estimate_read_valid;
  logic [63:0] estimate_read_data;
  logic        soft_valid;
  logic [7:0]  soft_i;
  logic [7:0]  soft_q;
  logic        soft_last;
  logic        track_valid;
  logic [1:0]  track_channel;
  logic [23:0] track_phase;

  always #4 clock = !clock;

  geode_comb dut (
    .clock(clock),
    .reset_n(reset_n),
    .scan_enable(1'b0),
    .comb_start(comb_start),
    .job_channel(job_channel),
    .job_mcs(job_mcs),
    .job_symbol(job_symbol),
    .comb_done(comb_done),
    .comb_tone_read_request(comb_tone_read_request),
    .comb_tone_read_bin(comb_tone_read_bin),
    .tone_read_valid(tone_read_valid),
    .tone_y0(tone_y0),
    .tone_y1(tone_y1),
    .estimate_read_request(estimate_read_request),
    .estimate_read_address(estimate_read_address),
    .estimate_read_valid(estimate_read_valid),
    .estimate_read_data(estimate_read_data),
    .soft_valid(soft_valid),
    .soft_i(soft_i),
    .soft_q(soft_q),
    .soft_last(soft_last),
    .track_valid(track_valid),
    .track_channel(track_channel),
    .track_phase(track_phase)
  );

  localparam real PI = 3.14159265358979;

  int errors = 0;
  int checked = 0;
  int worst_phase_error = 0;
  int off_by_one = 0;

  // WAVEFORM TABLES
  // Written out from the specification's rules, apart from the package.
  bit pn [511];
  int tone_bin [104];
  int pilot_active [8] = '{3, 17, 31, 45, 58, 72, 86, 100};
  int data_active [96];

  initial begin
    logic [8:0] state;
    int data;
    state = 9'h1FF;
    for (int k = 0; k < 511; k++) begin
      pn[k] = state[8];
      state = {state[7:0], state[8] ^ state[4]};
    end
    data = 0;
    for (int a = 0; a < 104; a++) begin
      int t;
      bit pilot;
      t = (a < 52) ? a - 52 : a - 51;
      tone_bin[a] = (t + 128) % 128;
      pilot = 0;
      for (int i = 0; i < 8; i++) if (pilot_active[i] == a) pilot = 1;
      if (!pilot) begin
        data_active[data] = a;
        data++;
      end
    end
  end

  // PORT MODELS
  // Both ports answer two cycles after the request, as the transform banks and chest_ram do.
  logic [31:0] bank_y0 [128];
  logic [31:0] bank_y1 [128];
  logic [63:0] estimate_memory [512];
  logic        tone_pending;
  logic [6:0]  tone_pending_bin;
  logic        estimate_pending;
  logic [8:0]  estimate_pending_address;

  always_ff @(posedge clock) begin
    tone_pending <= comb_tone_read_request;
    tone_pending_bin <= comb_tone_read_bin;
    tone_read_valid <= tone_pending;
    tone_y0 <= tone_pending ? bank_y0[tone_pending_bin] : 32'hDEAD_BEEF;
    tone_y1 <= tone_pending ? bank_y1[tone_pending_bin] : 32'hDEAD_BEEF;
    estimate_pending <= estimate_read_request;
    estimate_pending_address <= estimate_read_address;
    estimate_read_valid <= estimate_pending;
    estimate_read_data <= estimate_pending ? estimate_memory[estimate_pending_address] : 64'hDEAD_BEEF_DEAD_BEEF;
    if (comb_tone_read_request != estimate_read_request ||
        (comb_tone_read_request && (tone_bin[estimate_read_address[6:0]] != int'(comb_tone_read_bin) ||
                                    estimate_read_address[8:7] != job_channel))) begin
      $display("ERROR tone request bin %0d and estimate request %h disagree", comb_tone_read_bin, estimate_read_address);
      errors++;
    end
    if (!comb_tone_read_request && (comb_tone_read_bin != 7'd0)) begin
      $display("ERROR tone bin %0d driven while idle", comb_tone_read_bin);
      errors++;
    end
  end

  // SCENARIO
  real channel_real [2][104];
  real channel_imaginary [2][104];

  task automatic make_channel(input bit selective, input bit fade, input real amplitude);
    for (int branch = 0; branch < 2; branch++) begin
      real tap_real [3];
      real tap_imaginary [3];
      for (int tap = 0; tap < 3; tap++) begin
        tap_real[tap] = ($urandom_range(2000) - 1000) / 1000.0;
        tap_imaginary[tap] = ($urandom_range(2000) - 1000) / 1000.0;
      end
      if (!selective) begin
        tap_real[0] = 0.8;
        tap_imaginary[0] = 0.4 - 0.8 * branch;
        for (int tap = 1; tap < 3; tap++) begin
          tap_real[tap] = 0.0;
          tap_imaginary[tap] = 0.0;
        end
      end
      for (int a = 0; a < 104; a++) begin
        real t;
        real sum_real;
        real sum_imaginary;
        t = (a < 52) ? a - 52 : a - 51;
        sum_real = 0.0;
        sum_imaginary = 0.0;
        for (int tap = 0; tap < 3; tap++) begin
          real angle;
          angle = -2.0 * PI * t * tap * (3 + branch) / 128.0;
          sum_real += tap_real[tap] * $cos(angle) - tap_imaginary[tap] * $sin(angle);
          sum_imaginary += tap_real[tap] * $sin(angle) + tap_imaginary[tap] * $cos(angle);
        end
        // a deep fade of branch 1 over a band of tones
        if (fade && branch == 1 && a >= 30 && a < 50) begin
          sum_real *= 0.02;
          sum_imaginary *= 0.02;
        end
        channel_real[branch][a] = amplitude * sum_real;
        channel_imaginary[branch][a] = amplitude * sum_imaginary;
      end
    end
  endtask

  function automatic logic [15:0] quantize(real value);
    int rounded;
    rounded = int'($floor(value + 0.5));
    if (rounded > 32767) rounded = 32767;
    if (rounded < -32768) rounded = -32768;
    return 16'(rounded);
  endfunction

  // Fills the estimate memory of the channel with the response, and the banks with the tones
  // of one symbol rotated by a common phase, with estimation error and noise.
  task automatic make_symbol(input int channel, input int mcs, input int symbol, input real phase, input real noise);
    for (int bin = 0; bin < 128; bin++) begin
      bank_y0[bin] = 32'($urandom);
      bank_y1[bin] = 32'($urandom);
    end
    for (int address = 0; address < 512; address++) estimate_memory[address] = {$urandom, $urandom};
    for (int a = 0; a < 104; a++) begin
      real x_real;
      real x_imaginary;
      logic [15:0] estimate_part [4];
      logic [15:0] tone_part [4];
      x_real = ($urandom_range(1) != 0) ? 1.0 : -1.0;
      x_imaginary = 0.0;
      if (mcs >= 2) begin
        x_real = x_real / $sqrt(2.0);
        x_imaginary = (($urandom_range(1) != 0) ? 1.0 : -1.0) / $sqrt(2.0);
      end
      for (int i = 0; i < 8; i++) begin
        if (pilot_active[i] == a) begin
          x_real = ((pn[116 + i] ? -1.0 : 1.0) * (pn[symbol % 511] ? -1.0 : 1.0));
          x_imaginary = 0.0;
        end
      end
      for (int branch = 0; branch < 2; branch++) begin
        real h_real;
        real h_imaginary;
        real y_real;
        real y_imaginary;
        h_real = channel_real[branch][a];
        h_imaginary = channel_imaginary[branch][a];
        estimate_part[2*branch] = quantize(h_real + noise * (($urandom_range(2000) - 1000) / 1000.0));
        estimate_part[2*branch+1] = quantize(h_imaginary + noise * (($urandom_range(2000) - 1000) / 1000.0));
        y_real = h_real * x_real - h_imaginary * x_imaginary;
        y_imaginary = h_real * x_imaginary + h_imaginary * x_real;
        tone_part[2*branch] = quantize(y_real * $cos(phase) - y_imaginary * $sin(phase)
                                       + noise * (($urandom_range(2000) - 1000) / 1000.0));
        tone_part[2*branch+1] = quantize(y_real * $sin(phase) + y_imaginary * $cos(phase)
                                         + noise * (($urandom_range(2000) - 1000) / 1000.0));
      end
      estimate_memory[128 * channel + a] = {estimate_part[3], estimate_part[2], estimate_part[1], estimate_part[0]};
      bank_y0[tone_bin[a]] = {tone_part[1], tone_part[0]};
      bank_y1[tone_bin[a]] = {tone_part[3], tone_part[2]};
    end
  endtask

  // REFERENCE
  // z = sum_b conj(H_b) Y_b, c = sum_i B(i) Q(s) z(pilot i), soft = z conj(c) 192 / |c|^2.
  longint z_real [104];
  longint z_imaginary [104];
  longint c_real;
  longint c_imaginary;

  function automatic longint part_of(logic [63:0] word, int part);
    return longint'(signed'(word[16*part +: 16]));
  endfunction

  task automatic reference_sums(input int channel, input int symbol);
    c_real = 0;
    c_imaginary = 0;
    for (int a = 0; a < 104; a++) begin
      logic [63:0] tone_word;
      logic [63:0] estimate_word;
      tone_word = {bank_y1[tone_bin[a]], bank_y0[tone_bin[a]]};
      estimate_word = estimate_memory[128 * channel + a];
      z_real[a] = 0;
      z_imaginary[a] = 0;
      for (int branch = 0; branch < 2; branch++) begin
        longint h_i;
        longint h_q;
        longint y_i;
        longint y_q;
        h_i = part_of(estimate_word, 2 * branch);
        h_q = part_of(estimate_word, 2 * branch + 1);
        y_i = part_of(tone_word, 2 * branch);
        y_q = part_of(tone_word, 2 * branch + 1);
        z_real[a] += h_i * y_i + h_q * y_q;
        z_imaginary[a] += h_i * y_q - h_q * y_i;
      end
    end
    for (int i = 0; i < 8; i++) begin
      longint sign;
      sign = ((pn[116 + i] ^ pn[symbol % 511]) != 0) ? -1 : 1;
      c_real += sign * z_real[pilot_active[i]];
      c_imaginary += sign * z_imaginary[pilot_active[i]];
    end
  endtask

  function automatic int soft_exact(real value);
    int rounded;
    rounded = int'($floor(value + 0.5));
    if (rounded > 127) return 127;
    if (rounded < -127) return -127;
    return rounded;
  endfunction

  // OUTPUT CHECK
  int expected_real [$];
  int expected_imaginary [$];
  int expected_tone [$];
  int soft_count;
  int last_count;
  int track_count;
  int expected_phase;

  always @(negedge clock) begin
    if (reset_n && soft_valid) begin
      if (expected_real.size() == 0) begin
        $display("ERROR unexpected soft value");
        errors++;
      end else begin
        int want_real;
        int want_imaginary;
        int tone;
        int got_real;
        int got_imaginary;
        want_real = expected_real.pop_front();
        want_imaginary = expected_imaginary.pop_front();
        tone = expected_tone.pop_front();
        got_real = int'(signed'(soft_i));
        got_imaginary = int'(signed'(soft_q));
        if (got_real - want_real > 1 || want_real - got_real > 1 ||
            got_imaginary - want_imaginary > 1 || want_imaginary - got_imaginary > 1) begin
          $display("ERROR active tone %0d: soft %0d %0d, exact %0d %0d", tone, got_real, got_imaginary,
                   want_real, want_imaginary);
          errors++;
        end
        if (got_real != want_real || got_imaginary != want_imaginary) off_by_one++;
        if (soft_last !== (expected_real.size() == 0)) begin
          $display("ERROR soft_last %b with %0d values left", soft_last, expected_real.size());
          errors++;
        end
        checked++;
      end
      soft_count++;
      if (soft_last) last_count++;
    end
    if (reset_n && track_valid) begin
      int difference;
      difference = int'(track_phase) - expected_phase;
      difference = ((difference % 16777216) + 16777216 + 8388608) % 16777216 - 8388608;
      // phi may differ from the exact angle(c) by the mantissa truncation of the pilot tones (2^-11),
      // the resolution of c' (asin(sqrt(2) / 2^11)) and the CORDIC residual, under 3,500 units.
      if (difference > 3500 || difference < -3500 || track_channel != job_channel) begin
        $display("ERROR track phase %0d channel %0d, expected %0d", signed'(track_phase), track_channel, expected_phase);
        errors++;
      end
      if (difference < 0) difference = -difference;
      if (difference > worst_phase_error) worst_phase_error = difference;
      track_count++;
    end
  end

  int worst_cycles = 0;
  int first_soft_cycle;
  int track_cycle;

  task automatic run_job(input int channel, input int mcs, input int symbol);
    int logical;
    int repetition;
    real scale;
    int cycles;
    reference_sums(channel, symbol);
    logical = 96 >> ((mcs == 0) ? 2 : (mcs == 3) ? 0 : 1);
    repetition = 96 / logical;
    scale = 192.0 / (real'(c_real) * real'(c_real) + real'(c_imaginary) * real'(c_imaginary));
    for (int j = 0; j < logical; j++) begin
      for (int m = 0; m < repetition; m++) begin
        int a;
        real product_real;
        real product_imaginary;
        a = data_active[j + m * logical];
        product_real = real'(z_real[a]) * real'(c_real) + real'(z_imaginary[a]) * real'(c_imaginary);
        product_imaginary = real'(z_imaginary[a]) * real'(c_real) - real'(z_real[a]) * real'(c_imaginary);
        expected_real.push_back(soft_exact(product_real * scale));
        expected_imaginary.push_back(soft_exact(product_imaginary * scale));
        expected_tone.push_back(a);
      end
    end
    expected_phase = int'($floor($atan2(real'(c_imaginary), real'(c_real)) / (2.0 * PI) * 16777216.0 + 0.5));

    soft_count = 0;
    last_count = 0;
    track_count = 0;
    first_soft_cycle = 0;
    track_cycle = 0;
    @(negedge clock);
    job_channel = 2'(channel);
    job_mcs = 2'(mcs);
    job_symbol = 11'(symbol);
    comb_start = 1'b1;
    @(negedge clock);
    comb_start = 1'b0;
    cycles = 1;
    while (comb_done !== 1'b1 && cycles < 1000) begin
      @(negedge clock);
      cycles++;
      if (soft_valid && first_soft_cycle == 0) first_soft_cycle = cycles;
      if (track_valid) track_cycle = cycles;
    end
    if (cycles > worst_cycles) worst_cycles = cycles;
    repeat (4) @(negedge clock);
    if (soft_count != 96 || last_count != 1 || track_count != 1 || expected_real.size() != 0) begin
      $display("ERROR MCS%0d: %0d soft values, %0d last, %0d track reports, %0d missing", mcs, soft_count,
               last_count, track_count, expected_real.size());
      errors++;
      expected_real.delete();
      expected_imaginary.delete();
      expected_tone.delete();
    end
  endtask

  // SEQUENCE
  initial begin
    repeat (3) @(negedge clock);
    reset_n = 1'b1;
    repeat (2) @(negedge clock);

    for (int round = 0; round < 64; round++) begin
      int channel;
      int mcs;
      int symbol;
      real amplitude;
      real amplitudes [7] = '{400.0, 1500.0, 3000.0, 8000.0, 20000.0, 900.0, 30000.0};
      channel = round % 4;
      mcs = (round / 2) % 4;
      amplitude = amplitudes[round % 7];
      make_channel(round % 3 != 0, round % 5 == 2, amplitude);
      symbol = $urandom_range(2047);
      make_symbol(channel, mcs, symbol, ($urandom_range(2000) - 1000) / 1000.0 * PI, amplitude / 200.0);
      run_job(channel, mcs, symbol);
    end

    $display("comb: %0d soft values checked, %0d off by one, longest job %0d cycles (start to done)",
             checked, off_by_one, worst_cycles);
    $display("comb: cycles from comb_start: first soft value %0d, track_valid %0d, comb_done %0d",
             first_soft_cycle, track_cycle, worst_cycles);
    $display("comb: largest phase error %0d units of 2^-24 turn", worst_phase_error);
    $display("comb: %0d errors", errors);
    if (errors == 0) $display("UNIT PASS");
    else $display("UNIT FAIL");
    $finish;
  end

endmodule
