module chest_tb;
  import geode_phy_pkg::*;

  logic        clock = 1'b0;
  logic        reset_n = 1'b0;
  logic        estimate_start = 1'b0;
  logic        update_start = 1'b0;
  logic [1:0]  job_channel = '0;
  logic [1:0]  job_kind = '0;
  logic [1:0]  job_mcs = '0;
  logic [10:0] job_symbol = '0;
  logic        chest_done;
  logic        chest_tone_read_request;
  logic [6:0]  chest_tone_read_bin;
  logic        tone_read_valid;
  logic [31:0] tone_y0;
  logic [31:0] tone_y1;
  logic        estimate_read_request = 1'b0;
  logic [8:0]  estimate_read_address = '0;
  logic        estimate_read_valid;
  logic [63:0] estimate_read_data;
  logic [6:0]  reenc_query_index;
  logic [1:0]  reenc_query_symbol;
  logic [3:0]  update_shift = 4'd3;

  always #4 clock = !clock;

  geode_chest dut (
    .clock(clock),
    .reset_n(reset_n),
    .scan_enable(1'b0),
    .estimate_start(estimate_start),
    .update_start(update_start),
    .job_channel(job_channel),
    .job_kind(job_kind),
    .job_mcs(job_mcs),
    .job_symbol(job_symbol),
    .chest_done(chest_done),
    .chest_tone_read_request(chest_tone_read_request),
    .chest_tone_read_bin(chest_tone_read_bin),
    .tone_read_valid(tone_read_valid),
    .tone_y0(tone_y0),
    .tone_y1(tone_y1),
    .estimate_read_request(estimate_read_request),
    .estimate_read_address(estimate_read_address),
    .estimate_read_valid(estimate_read_valid),
    .estimate_read_data(estimate_read_data),
    .reenc_query_index(reenc_query_index),
    .reenc_query_symbol(reenc_query_symbol),
    .update_shift(update_shift)
  );

  int errors = 0;

  // WAVEFORM TABLES
  // Written out from the specification's rules, apart from the package.
  bit pn [511];
  int tone_bin [104];
  int pilot_of_active [104];                // pilot index, or -1 for a data tone
  int data_of_active [104];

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
      t = (a < 52) ? a - 52 : a - 51;
      tone_bin[a] = (t + 128) % 128;
      pilot_of_active[a] = -1;
      case (t)
        -49: pilot_of_active[a] = 0;
        -35: pilot_of_active[a] = 1;
        -21: pilot_of_active[a] = 2;
        -7: pilot_of_active[a] = 3;
        7: pilot_of_active[a] = 4;
        21: pilot_of_active[a] = 5;
        35: pilot_of_active[a] = 6;
        49: pilot_of_active[a] = 7;
        default: ;
      endcase
      data_of_active[a] = -1;
      if (pilot_of_active[a] < 0) begin
        data_of_active[a] = data;
        data++;
      end
    end
  end

  // TONE PORT MODEL
  // The transform output held in the banks, by bin: {q, i} per branch.
  logic [31:0] bank_y0 [128];
  logic [31:0] bank_y1 [128];
  logic        tone_pending;
  logic [6:0]  tone_pending_bin;

  always_ff @(posedge clock) begin
    tone_pending <= chest_tone_read_request;
    tone_pending_bin <= chest_tone_read_bin;
    tone_read_valid <= tone_pending;
    tone_y0 <= tone_pending ? bank_y0[tone_pending_bin] : 32'hDEAD_BEEF;
    tone_y1 <= tone_pending ? bank_y1[tone_pending_bin] : 32'hDEAD_BEEF;
    if (!chest_tone_read_request && chest_tone_read_bin != 7'd0) begin
      $display("ERROR tone bin %0d driven while idle", chest_tone_read_bin);
      errors++;
    end
  end

  // RE-ENCODER MODEL
  logic [1:0] decided [96];

  assign reenc_query_symbol = decided[reenc_query_index];

  // REFERENCE ESTIMATES
  // estimate[c][a][part], parts b0 i, b0 q, b1 i, b1 q
  int estimate [4][104][4];

  function automatic int saturate16(int value);
    if (value > 32767) return 32767;
    if (value < -32768) return -32768;
    return value;
  endfunction

  function automatic int part_of(logic [31:0] word, int part);
    return int'(signed'(word[16*part +: 16]));
  endfunction

  // CHANNEL
  // Branch responses per active tone, flat or with three taps, scaled to the given amplitude.
  real channel_real [2][104];
  real channel_imaginary [2][104];

  task automatic make_channel(input bit selective, input real amplitude);
    for (int branch = 0; branch < 2; branch++) begin
      real tap_real [3];
      real tap_imaginary [3];
      int tap_delay [3];
      for (int tap = 0; tap < 3; tap++) begin
        tap_real[tap] = ($urandom_range(2000) - 1000) / 1000.0;
        tap_imaginary[tap] = ($urandom_range(2000) - 1000) / 1000.0;
        tap_delay[tap] = tap * (2 + branch);
      end
      if (!selective) begin
        tap_real[1] = 0.0;
        tap_imaginary[1] = 0.0;
        tap_real[2] = 0.0;
        tap_imaginary[2] = 0.0;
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
          angle = -2.0 * 3.14159265358979 * t * tap_delay[tap] / 128.0;
          sum_real += tap_real[tap] * $cos(angle) - tap_imaginary[tap] * $sin(angle);
          sum_imaginary += tap_real[tap] * $sin(angle) + tap_imaginary[tap] * $cos(angle);
        end
        channel_real[branch][a] = amplitude * sum_real;
        channel_imaginary[branch][a] = amplitude * sum_imaginary;
      end
    end
  endtask

  function automatic logic [15:0] quantize(real value);
    int rounded;
    rounded = int'($floor(value + 0.5));
    return 16'(saturate16(rounded));
  endfunction

  // Bank contents for a tone value X per active tone (x_real, x_imaginary) through the channel,
  // with noise; extreme forces some parts to full scale.
  task automatic fill_banks(input real x_real [104], input real x_imaginary [104], input real noise, input bit extreme);
    for (int bin = 0; bin < 128; bin++) begin
      bank_y0[bin] = 32'($urandom);
      bank_y1[bin] = 32'($urandom);
    end
    for (int a = 0; a < 104; a++) begin
      logic [15:0] part [4];
      for (int branch = 0; branch < 2; branch++) begin
        real y_real;
        real y_imaginary;
        y_real = channel_real[branch][a] * x_real[a] - channel_imaginary[branch][a] * x_imaginary[a];
        y_imaginary = channel_real[branch][a] * x_imaginary[a] + channel_imaginary[branch][a] * x_real[a];
        y_real += noise * (($urandom_range(2000) - 1000) / 1000.0);
        y_imaginary += noise * (($urandom_range(2000) - 1000) / 1000.0);
        part[2*branch] = quantize(y_real);
        part[2*branch+1] = quantize(y_imaginary);
      end
      if (extreme && $urandom_range(7) == 0) part[$urandom_range(3)] = 16'h8000;
      if (extreme && $urandom_range(7) == 0) part[$urandom_range(3)] = 16'h7FFF;
      bank_y0[tone_bin[a]] = {part[1], part[0]};
      bank_y1[tone_bin[a]] = {part[3], part[2]};
    end
  endtask

  // PASSES
  int pass_cycles;

  task automatic wait_done();
    pass_cycles = 0;
    while (chest_done !== 1'b1) begin
      @(negedge clock);
      pass_cycles++;
      if (pass_cycles > 1000) begin
        $display("ERROR chest_done missing");
        errors++;
        return;
      end
    end
  endtask

  int worst_estimate_cycles = 0;
  int worst_update_cycles = 0;

  task automatic estimate_pass(input int channel, input real noise, input bit extreme);
    real x_real [104];
    real x_imaginary [104];
    for (int a = 0; a < 104; a++) begin
      x_real[a] = pn[12 + a] ? -1.0 : 1.0;
      x_imaginary[a] = 0.0;
    end
    fill_banks(x_real, x_imaginary, noise, extreme);
    for (int a = 0; a < 104; a++) begin
      for (int part = 0; part < 4; part++) begin
        int y;
        y = part_of((part < 2) ? bank_y0[tone_bin[a]] : bank_y1[tone_bin[a]], part % 2);
        estimate[channel][a][part] = pn[12 + a] ? saturate16(-y) : y;
      end
    end
    @(negedge clock);
    job_channel = 2'(channel);
    job_kind = 2'd0;
    estimate_start = 1'b1;
    @(negedge clock);
    estimate_start = 1'b0;
    wait_done();
    if (pass_cycles + 1 > worst_estimate_cycles) worst_estimate_cycles = pass_cycles + 1;
  endtask

  // kind 1 is a PHR symbol (BPSK), kind 2 a PSDU symbol of the given MCS.
  task automatic update_pass(input int channel, input int kind, input int mcs, input int symbol,
                             input int shift, input real noise, input bit extreme);
    real x_real [104];
    real x_imaginary [104];
    bit qpsk;
    int symbol_sign;
    qpsk = (kind == 2) && (mcs >= 2);
    symbol_sign = pn[symbol % 511] ? -1 : 1;
    for (int d = 0; d < 96; d++) decided[d] = 2'($urandom_range(3));
    for (int a = 0; a < 104; a++) begin
      if (pilot_of_active[a] >= 0) begin
        x_real[a] = (pn[116 + pilot_of_active[a]] ? -1.0 : 1.0) * symbol_sign;
        x_imaginary[a] = 0.0;
      end else if (qpsk) begin
        x_real[a] = (decided[data_of_active[a]][0] ? -1.0 : 1.0) / $sqrt(2.0);
        x_imaginary[a] = (decided[data_of_active[a]][1] ? -1.0 : 1.0) / $sqrt(2.0);
      end else begin
        x_real[a] = decided[data_of_active[a]][0] ? -1.0 : 1.0;
        x_imaginary[a] = 0.0;
      end
    end
    fill_banks(x_real, x_imaginary, noise, extreme);

    // E = Y conj(X) for a real X, (Y conj(sign X)) 181 / 256 rounded half up for QPSK,
    // H += (E - H) >>> shift
    for (int a = 0; a < 104; a++) begin
      for (int branch = 0; branch < 2; branch++) begin
        logic [31:0] word;
        int y_i;
        int y_q;
        int e_i;
        int e_q;
        word = branch ? bank_y1[tone_bin[a]] : bank_y0[tone_bin[a]];
        y_i = part_of(word, 0);
        y_q = part_of(word, 1);
        if (pilot_of_active[a] < 0 && qpsk) begin
          int s_i;
          int s_q;
          s_i = decided[data_of_active[a]][0] ? -1 : 1;
          s_q = decided[data_of_active[a]][1] ? -1 : 1;
          e_i = ((y_i * s_i + y_q * s_q) * 181 + 128) >>> 8;
          e_q = ((y_q * s_i - y_i * s_q) * 181 + 128) >>> 8;
        end else begin
          int s;
          s = (pilot_of_active[a] >= 0) ? ((pn[116 + pilot_of_active[a]] ? -1 : 1) * symbol_sign)
                                        : (decided[data_of_active[a]][0] ? -1 : 1);
          e_i = y_i * s;
          e_q = y_q * s;
        end
        estimate[channel][a][2*branch] = saturate16(estimate[channel][a][2*branch]
                                                    + ((e_i - estimate[channel][a][2*branch]) >>> shift));
        estimate[channel][a][2*branch+1] = saturate16(estimate[channel][a][2*branch+1]
                                                      + ((e_q - estimate[channel][a][2*branch+1]) >>> shift));
      end
    end

    @(negedge clock);
    job_channel = 2'(channel);
    job_kind = 2'(kind);
    job_mcs = (kind == 1) ? 2'd0 : 2'(mcs);
    job_symbol = 11'(symbol);
    update_shift = 4'(shift);
    update_start = 1'b1;
    @(negedge clock);
    update_start = 1'b0;
    wait_done();
    if (pass_cycles + 1 > worst_update_cycles) worst_update_cycles = pass_cycles + 1;
  endtask

  // ESTIMATE READ PORT CHECK
  task automatic check_channel(input int channel, input string label);
    int mismatches;
    mismatches = 0;
    for (int a = 0; a < 104; a++) begin
      @(negedge clock);
      estimate_read_request = 1'b1;
      estimate_read_address = 9'(128 * channel + a);
      @(negedge clock);
      estimate_read_request = 1'b0;
      estimate_read_address = 9'($urandom);
      @(negedge clock);
      if (estimate_read_valid !== 1'b1) begin
        $display("ERROR %s: estimate_read_valid missing", label);
        errors++;
      end
      for (int part = 0; part < 4; part++) begin
        if (int'(signed'(estimate_read_data[16*part +: 16])) != estimate[channel][a][part]) begin
          if (mismatches == 0) begin
            $display("ERROR %s: channel %0d tone %0d part %0d read %0d, expected %0d", label, channel, a, part,
                     int'(signed'(estimate_read_data[16*part +: 16])), estimate[channel][a][part]);
          end
          mismatches++;
        end
      end
    end
    if (mismatches != 0) begin
      $display("ERROR %s: channel %0d, %0d parts differ", label, channel, mismatches);
      errors++;
    end
  endtask

  // SEQUENCE
  initial begin
    repeat (3) @(negedge clock);
    reset_n = 1'b1;
    repeat (2) @(negedge clock);

    // LTF estimates of all four channels, flat and frequency-selective
    for (int channel = 0; channel < 4; channel++) begin
      make_channel(channel % 2 == 1, (channel == 3) ? 30000.0 : 2000.0 * (channel + 1));
      estimate_pass(channel, 40.0, channel >= 2);
    end
    for (int channel = 0; channel < 4; channel++) check_channel(channel, "estimate");

    // updates of every kind and MCS, both channel shapes
    for (int round = 0; round < 12; round++) begin
      int channel;
      int kind;
      int mcs;
      int shifts [6] = '{3, 3, 0, 1, 7, 15};
      channel = round % 4;
      kind = (round % 5 == 0) ? 1 : 2;
      mcs = round % 4;
      make_channel(round % 3 != 0, (round == 7) ? 40000.0 : 1500.0 + 500.0 * (round % 4));
      update_pass(channel, kind, mcs, $urandom_range(2047), shifts[round % 6], 60.0, round % 4 == 3);
      check_channel(channel, $sformatf("update %0d kind %0d MCS%0d", round, kind, mcs));
    end
    for (int channel = 0; channel < 4; channel++) check_channel(channel, "final");

    $display("chest: estimate pass %0d cycles, update pass %0d cycles (start to done)",
             worst_estimate_cycles, worst_update_cycles);
    if (worst_update_cycles > 230 || worst_estimate_cycles > 230) begin
      $display("ERROR pass longer than 230 cycles");
      errors++;
    end
    $display("chest: %0d errors", errors);
    if (errors == 0) $display("UNIT PASS");
    else $display("UNIT FAIL");
    $finish;
  end

endmodule
