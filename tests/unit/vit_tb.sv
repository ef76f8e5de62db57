module vit_tb;

  parameter int ACS_UNITS = 8;

  logic clock = 1'b0;
  logic reset_n = 1'b0;

  always #4 clock = ~clock;

  logic       vit_start = 1'b0;
  logic [1:0] job_channel = '0;
  logic [1:0] job_kind = '0;
  logic       job_first = 1'b0;
  logic       job_terminate = 1'b0;
  logic [6:0] job_terminate_step = '0;
  logic [6:0] job_steps = '0;
  logic       pair_valid = 1'b0;
  logic [3:0] pair_soft0 = '0;
  logic [3:0] pair_soft1 = '0;
  logic       pair_last = 1'b0;
  logic       pair_ready;
  logic       bit_valid;
  logic       bit_value;
  logic [5:0] symbol_start_state;
  logic       symbol_bit_valid;
  logic       symbol_bit_value;
  logic       vit_done;

  geode_vit #(.ACS_UNITS(ACS_UNITS)) dut (
    .clock(clock),
    .reset_n(reset_n),
    .scan_enable(1'b0),
    .vit_start(vit_start),
    .job_channel(job_channel),
    .job_kind(job_kind),
    .job_first(job_first),
    .job_terminate(job_terminate),
    .job_terminate_step(job_terminate_step),
    .job_steps(job_steps),
    .pair_valid(pair_valid),
    .pair_soft0(pair_soft0),
    .pair_soft1(pair_soft1),
    .pair_last(pair_last),
    .pair_ready(pair_ready),
    .bit_valid(bit_valid),
    .bit_value(bit_value),
    .symbol_start_state(symbol_start_state),
    .symbol_bit_valid(symbol_bit_valid),
    .symbol_bit_value(symbol_bit_value),
    .vit_done(vit_done)
  );

  // JOBS
  class Job;
    int channel;
    int kind;
    bit first;
    bit terminate;
    int terminate_step;
    int steps;
    bit truth_check;
    bit [3:0] soft0 [96];
    bit [3:0] soft1 [96];
    bit sent_bits [96];
    bit [5:0] sent_start_state;
    bit received_release [$];
    bit expected_release [$];
    bit expected_symbol [$];
    bit [5:0] expected_start_state;
    int pair_delay;
    int pair_gap_percent;
    bit model_job;
    bit model_release [$];
    bit model_symbol [$];
    bit [5:0] model_start_state;
    logic [63:0] model_metric [8];
  endclass

  Job channel_jobs [2][$];
  Job schedule [$];
  int failures = 0;
  int checked_bits = 0;
  int truth_jobs = 0;
  int model_jobs = 0;

  function automatic int dbps(int mcs);
    case (mcs)
      0: return 12;
      1: return 24;
      2: return 48;
      default: return 96;
    endcase
  endfunction

  // One soft bit for coded bit v. An error flips the hard decision, with low confidence unless confident is set.
  function automatic bit [3:0] soft_of(bit v, int error_percent, bit confident);
    int confidence;
    if ($urandom_range(99) < error_percent) begin
      confidence = confident ? $urandom_range(7) : $urandom_range(3);
      return {~v, 3'(confidence)};
    end
    confidence = $urandom_range(7, 2);
    if ($urandom_range(19) == 0) confidence = 0;
    return {v, 3'(confidence)};
  endfunction

  // A frame part (PHR or PSDU) coded from state 0, cut into symbol jobs.
  task automatic add_part(int channel, int kind, int mcs, int data_bits, int error_percent, bit truth_check,
                          int pair_delay, int gap_percent, bit confident, int garbled_steps = 0);
    int steps;
    int symbols;
    int total_bits;
    int last_bit;
    bit stream [$];
    bit [5:0] state;
    state = '0;
    steps = dbps(mcs);
    total_bits = data_bits + 6;
    symbols = (total_bits + steps - 1) / steps;
    last_bit = total_bits - 1;
    for (int index = 0; index < symbols * steps; index++) begin
      if (index >= data_bits && index < total_bits) stream.push_back(1'b0);
      else stream.push_back(1'($urandom_range(1)));
    end
    for (int symbol = 0; symbol < symbols; symbol++) begin
      Job job = new();
      job.channel = channel;
      job.kind = kind;
      job.first = symbol == 0;
      job.terminate = symbol == symbols - 1;
      job.terminate_step = job.terminate ? last_bit - symbol * steps : 0;
      job.steps = steps;
      job.truth_check = truth_check;
      job.sent_start_state = state;
      job.pair_delay = pair_delay;
      job.pair_gap_percent = gap_percent;
      for (int step = 0; step < steps; step++) begin
        bit b;
        bit coded_a;
        bit coded_b;
        b = stream[symbol * steps + step];
        job.sent_bits[step] = b;
        coded_a = b ^ state[1] ^ state[2] ^ state[4] ^ state[5];
        coded_b = b ^ state[0] ^ state[1] ^ state[2] ^ state[5];
        job.soft0[step] = soft_of(coded_a, error_percent, confident);
        job.soft1[step] = soft_of(coded_b, error_percent, confident);
        if (symbol == 0 && step < garbled_steps) begin
          job.soft0[step] = {1'($urandom_range(1)), 3'd7};
          job.soft1[step] = {1'($urandom_range(1)), 3'd7};
        end
        state = {state[4:0], b};
      end
      channel_jobs[channel].push_back(job);
    end
  endtask

  // An all-zero PHR whose first six steps carry the given codewords at full confidence. The patterns used
  // make a path from a nonzero start state lose to the path from state 0 by less than the start metric 64.
  task automatic add_start_pattern(int channel, int pattern);
    for (int symbol = 0; symbol < 3; symbol++) begin
      Job job = new();
      job.channel = channel;
      job.kind = 1;
      job.first = symbol == 0;
      job.terminate = symbol == 2;
      job.terminate_step = 11;
      job.steps = 12;
      job.truth_check = 1'b0;
      job.sent_start_state = '0;
      job.pair_delay = 0;
      job.pair_gap_percent = 0;
      for (int step = 0; step < 12; step++) begin
        bit [1:0] code;
        code = (symbol == 0 && step < 6) ? 2'(pattern >> (2 * step)) : 2'b00;
        job.sent_bits[step] = 1'b0;
        job.soft0[step] = {code[0], 3'd7};
        job.soft1[step] = {code[1], 3'd7};
      end
      channel_jobs[channel].push_back(job);
    end
  endtask

  task automatic add_frame(int channel, int mcs, int length, int error_percent, bit truth_check,
                           int pair_delay, int gap_percent, bit confident = 1'b0);
    add_part(channel, 1, 0, 30, error_percent, truth_check, pair_delay, gap_percent, confident);
    add_part(channel, 2, mcs, 8 * length, error_percent, truth_check, pair_delay, gap_percent, confident);
  endtask

  // MODEL VECTORS
  // Jobs of one case of the reference model, read from tests/cases/unit/vit_CASE_*.hex. Pair bit 8
  // starts a segment, bit 9 ends a symbol and bit 10 marks the tail step.
  task automatic read_hex(string path, ref logic [63:0] values [$]);
    int file;
    logic [63:0] value;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL cannot read %s", path);
      failures++;
      return;
    end
    while ($fscanf(file, "%h", value) == 1) values.push_back(value);
    $fclose(file);
  endtask

  task automatic add_model_case(int channel, string name);
    string base;
    logic [63:0] pairs [$];
    logic [63:0] symbols [$];
    logic [63:0] released [$];
    logic [63:0] decisions [$];
    logic [63:0] metrics [$];
    int step;
    int segment;
    int released_at;
    int decision_at;
    base = {"tests/cases/unit/vit_", name, "_"};
    read_hex({base, "pairs.hex"}, pairs);
    read_hex({base, "symbols.hex"}, symbols);
    read_hex({base, "released.hex"}, released);
    read_hex({base, "decisions.hex"}, decisions);
    read_hex({base, "metrics.hex"}, metrics);
    if (pairs.size() == 0 || symbols.size() == 0 || metrics.size() != 8 * symbols.size()) begin
      $display("FAIL model case %s is incomplete", name);
      failures++;
      return;
    end
    step = 0;
    segment = -1;
    released_at = 0;
    decision_at = 0;
    foreach (symbols[index]) begin
      Job job = new();
      job.channel = channel;
      job.model_job = 1'b1;
      job.truth_check = 1'b0;
      job.first = pairs[step][8];
      if (job.first) segment++;
      job.kind = segment == 0 ? 1 : 2;
      job.terminate = 1'b0;
      job.terminate_step = 0;
      job.steps = 0;
      job.pair_delay = index % 3;
      job.pair_gap_percent = 10 * (index % 2);
      do begin
        if (pairs[step][10]) begin
          job.terminate = 1'b1;
          job.terminate_step = job.steps;
        end
        job.soft0[job.steps] = pairs[step][7:4];
        job.soft1[job.steps] = pairs[step][3:0];
        job.steps++;
        step++;
      end while (!pairs[step - 1][9]);
      job.model_start_state = symbols[index][13:8];
      for (int i = 0; i < symbols[index][23:16]; i++) job.model_release.push_back(released[released_at++][0]);
      for (int i = 0; i < symbols[index][7:0]; i++) job.model_symbol.push_back(decisions[decision_at++][0]);
      for (int word = 0; word < 8; word++) job.model_metric[word] = metrics[8 * index + word];
      channel_jobs[channel].push_back(job);
    end
  endtask

  // REFERENCE DECODER
  // The decoder's documented arithmetic, one whole trellis step at a time.
  logic [7:0]  reference_metric [4][64];
  logic [63:0] reference_tail [4][32];
  int          reference_depth [4];
  int          reference_phase [4];

  typedef struct {
    logic [7:0] metric;
    logic [5:0] state;
  } candidate_t;

  function automatic candidate_t smaller(candidate_t left, candidate_t right);
    logic [7:0] difference;
    difference = right.metric - left.metric;
    return difference[7] ? right : left;
  endfunction

  function automatic logic [3:0] branch_metric(bit [1:0] code, bit [3:0] soft0, bit [3:0] soft1);
    logic [3:0] metric;
    metric = 0;
    if (soft0[3] != code[0]) metric += 4'(soft0[2:0]);
    if (soft1[3] != code[1]) metric += 4'(soft1[2:0]);
    return metric;
  endfunction

  task automatic reference_job(Job job);
    int c;
    int depth;
    int phase;
    int total;
    int release_count;
    int traced;
    logic [63:0] survivor [96];
    logic [7:0] next_metric [64];
    bit decision [128];
    logic [5:0] state;
    candidate_t word_best;
    candidate_t running;
    c = job.channel;
    if (job.first) begin
      for (int s = 0; s < 64; s++) reference_metric[c][s] = (s == 0) ? 8'd0 : 8'd64;
      reference_depth[c] = 0;
      reference_phase[c] = 0;
    end
    depth = reference_depth[c];
    phase = reference_phase[c];

    for (int step = 0; step < job.steps; step++) begin
      logic [3:0] metric [4];
      for (int code = 0; code < 4; code++) metric[code] = branch_metric(2'(code), job.soft0[step], job.soft1[step]);
      for (int n = 0; n < 64; n++) begin
        logic [5:0] next;
        bit [1:0] code;
        logic [7:0] candidate0;
        logic [7:0] candidate1;
        logic [7:0] difference;
        next = 6'(n);
        code[0] = next[0] ^ next[2] ^ next[3] ^ next[5];
        code[1] = next[0] ^ next[1] ^ next[2] ^ next[3];
        candidate0 = reference_metric[c][n / 2] + 8'(metric[code]);
        candidate1 = reference_metric[c][32 + n / 2] + 8'(metric[~code]);
        difference = candidate1 - candidate0;
        survivor[step][n] = difference[7];
        next_metric[n] = difference[7] ? candidate1 : candidate0;
      end
      reference_metric[c] = next_metric;
    end

    for (int word = 0; word < 8; word++) begin
      candidate_t leaf [8];
      candidate_t half [2];
      for (int e = 0; e < 8; e++) begin
        leaf[e].metric = reference_metric[c][8 * word + e];
        leaf[e].state = 6'(8 * word + e);
      end
      half[0] = smaller(smaller(leaf[0], leaf[1]), smaller(leaf[2], leaf[3]));
      half[1] = smaller(smaller(leaf[4], leaf[5]), smaller(leaf[6], leaf[7]));
      word_best = smaller(half[0], half[1]);
      running = (word == 0) ? word_best : smaller(running, word_best);
    end

    // A terminated traceback starts from state 0 at the terminate step, and later pad steps decide 0.
    traced = job.terminate ? job.terminate_step + 1 : job.steps;
    total = traced + depth;
    state = job.terminate ? 6'd0 : running.state;
    for (int d = 0; d <= total; d++) begin
      logic [63:0] word;
      if (d < total) decision[d] = state[0];
      if (d == traced) job.expected_start_state = job.first ? 6'd0 : state;
      if (d == total) break;
      if (d < traced) word = survivor[traced - 1 - d];
      else word = reference_tail[c][(phase - (d - traced + 1)) & 31];
      state = {word[state], state[5:1]};
    end

    release_count = job.terminate ? total : (total > 32 ? total - 32 : 0);
    for (int i = 0; i < release_count; i++) job.expected_release.push_back(decision[total - 1 - i]);
    for (int i = 0; i < job.steps; i++) job.expected_symbol.push_back(i < traced ? decision[traced - 1 - i] : 1'b0);

    if (job.terminate) begin
      reference_depth[c] = 0;
      reference_phase[c] = 0;
    end else begin
      int copies;
      copies = job.steps > 32 ? 32 : job.steps;
      for (int k = job.steps - copies; k < job.steps; k++) reference_tail[c][(phase + k) & 31] = survivor[k];
      reference_depth[c] = total > 32 ? 32 : total;
      reference_phase[c] = (phase + job.steps) & 31;
    end
  endtask

  // DRIVER AND MONITOR
  bit got_release [$];
  bit got_symbol [$];
  int cycle = 0;
  int accept_first;
  int accept_last;
  int first_output;

  always @(negedge clock) begin
    cycle++;
    if (bit_valid) got_release.push_back(bit_value);
    if (symbol_bit_valid) got_symbol.push_back(symbol_bit_value);
    if ((bit_valid || symbol_bit_valid) && first_output < 0) first_output = cycle;
  end

  task automatic drive_pairs(Job job);
    repeat (job.pair_delay) @(negedge clock);
    for (int step = 0; step < job.steps; step++) begin
      while ($urandom_range(99) < job.pair_gap_percent) begin
        pair_valid = 1'b0;
        @(negedge clock);
      end
      pair_valid = 1'b1;
      pair_soft0 = job.soft0[step];
      pair_soft1 = job.soft1[step];
      pair_last = step == job.steps - 1;
      while (!pair_ready) @(negedge clock);
      if (step == 0) accept_first = cycle;
      accept_last = cycle;
      @(negedge clock);
    end
    pair_valid = 1'b0;
    pair_last = 1'b0;
  endtask

  task automatic compare(string what, Job job, bit got [$], bit expected [$]);
    if (got.size() != expected.size()) begin
      $display("FAIL %s channel %0d steps %0d: %0d bits, expected %0d", what, job.channel, job.steps, got.size(), expected.size());
      failures++;
      return;
    end
    foreach (expected[i]) begin
      if (got[i] !== expected[i]) begin
        $display("FAIL %s channel %0d steps %0d: bit %0d is %b, expected %b", what, job.channel, job.steps, i, got[i], expected[i]);
        failures++;
        return;
      end
    end
    checked_bits += expected.size();
  endtask

  task automatic run_job(Job job);
    int start_cycle;
    int timeout;
    bit done;
    reference_job(job);
    got_release.delete();
    got_symbol.delete();
    accept_first = -1;
    first_output = -1;
    job_channel = 2'(job.channel);
    job_kind = 2'(job.kind);
    job_first = job.first;
    job_terminate = job.terminate;
    job_terminate_step = 7'(job.terminate_step);
    job_steps = 7'(job.steps);
    vit_start = 1'b1;
    start_cycle = cycle;
    @(negedge clock);
    vit_start = 1'b0;
    fork
      drive_pairs(job);
    join_none
    done = 1'b0;
    timeout = 0;
    while (!done) begin
      @(negedge clock);
      done = vit_done;
      timeout++;
      if (timeout > 6000) begin
        $display("FAIL timeout, channel %0d steps %0d", job.channel, job.steps);
        failures++;
        disable fork;
        return;
      end
    end
    compare("released bits", job, got_release, job.expected_release);
    job.received_release = got_release;
    compare("symbol bits", job, got_symbol, job.expected_symbol);
    if (symbol_start_state !== job.expected_start_state) begin
      $display("FAIL start state channel %0d: %0d, expected %0d", job.channel, symbol_start_state, job.expected_start_state);
      failures++;
    end
    if (job.model_job) begin
      model_jobs++;
      compare("released bits against the model", job, got_release, job.model_release);
      compare("symbol bits against the model", job, got_symbol, job.model_symbol);
      if (symbol_start_state !== job.model_start_state) begin
        $display("FAIL start state channel %0d: %0d, model %0d", job.channel, symbol_start_state, job.model_start_state);
        failures++;
      end
      for (int word = 0; word < 8; word++) begin
        if (dut.pm_ram.memory.i_SRAM_1P_behavioral_bm_bist.memory[8 * job.channel + word] !== job.model_metric[word]) begin
          $display("FAIL metric word %0d channel %0d: %h, model %h", word, job.channel,
                   dut.pm_ram.memory.i_SRAM_1P_behavioral_bm_bist.memory[8 * job.channel + word], job.model_metric[word]);
          failures++;
        end
      end
    end
    if (job.truth_check) begin
      bit sent [$];
      truth_jobs++;
      for (int i = 0; i < job.steps; i++) sent.push_back(!job.terminate || i <= job.terminate_step ? job.sent_bits[i] : 1'b0);
      compare("symbol bits against the sent bits", job, got_symbol, sent);
      if (symbol_start_state !== job.sent_start_state) begin
        $display("FAIL start state against the coder, channel %0d", job.channel);
        failures++;
      end
    end
    if (job.pair_delay == 0 && job.pair_gap_percent == 0 && job.steps == 96 && !job.first && !job.terminate) begin
      $display("cycles at 96 steps: start to first pair %0d, pairs %0d, last pair to first bit %0d, start to done %0d",
               accept_first - start_cycle, accept_last - accept_first, first_output - accept_last, cycle - start_cycle);
    end
  endtask

  // Released bits of a whole frame part against the bits sent up to its tail.
  bit frame_release [2][$];
  bit frame_sent [2][$];

  task automatic check_part_stream(Job job);
    int c;
    c = job.channel;
    if (job.first) begin
      frame_release[c].delete();
      frame_sent[c].delete();
    end
    foreach (job.received_release[i]) frame_release[c].push_back(job.received_release[i]);
    for (int i = 0; i < job.steps; i++) begin
      if (!job.terminate || i <= job.terminate_step) frame_sent[c].push_back(job.sent_bits[i]);
    end
    if (job.terminate && job.truth_check) compare("frame stream against the sent bits", job, frame_release[c], frame_sent[c]);
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));

    // Channel 0: clean and lightly disturbed frames at MCS3 and MCS0, then a noisy one.
    add_frame(0, 3, 40, 2, 1, 0, 0);
    add_frame(0, 0, 5, 2, 1, 40, 30);
    add_frame(0, 3, 23, 12, 0, 10, 20);
    add_frame(0, 0, 1, 0, 1, 0, 50);
    // Channel 1: MCS1 and MCS2 frames and a noisy MCS3 frame, interleaved with channel 0.
    add_frame(1, 1, 11, 2, 1, 5, 10);
    add_frame(1, 2, 30, 2, 1, 0, 0);
    add_frame(1, 3, 12, 20, 0, 3, 40);
    add_frame(1, 3, 36, 1, 1, 0, 0);
    // Both channels: errors at full confidence, so that paths merge late and pad steps decode wrongly.
    for (int frame = 0; frame < 4; frame++) begin
      add_frame(0, 3, 1 + 3 * frame, 10 + 5 * frame, 0, 2, 10, 1'b1);
      add_frame(1, 0, 2 + frame, 15, 0, 2, 10, 1'b1);
      add_frame(1, 2, 4 + 7 * frame, 12, 0, 0, 0, 1'b1);
    end
    // Both channels: random soft bits at full confidence over the first steps of a PHR, where the
    // paths from state 0 compete with those from the other start states.
    for (int frame = 0; frame < 16; frame++) begin
      add_part(frame % 2, 1, 0, 30, 0, 0, 0, 0, 1'b0, 5);
      add_part(frame % 2, 2, 0, 8, 0, 0, 0, 0, 1'b0, 6);
    end

    // Both channels: cases of the reference model, two at a time, interleaved job by job.
    add_model_case(0, "mcs0_pad2");
    add_model_case(1, "mcs3_pad2");
    add_model_case(0, "mcs3_long");
    add_model_case(1, "fade_mcs1");
    add_start_pattern(0, 891);
    add_start_pattern(1, 2975);
    add_start_pattern(0, 3453);
    add_start_pattern(1, 3517);

    while (channel_jobs[0].size() > 0 || channel_jobs[1].size() > 0) begin
      for (int c = 0; c < 2; c++) begin
        if (channel_jobs[c].size() > 0) schedule.push_back(channel_jobs[c].pop_front());
      end
    end

    repeat (5) @(negedge clock);
    reset_n = 1'b1;
    repeat (5) @(negedge clock);
    foreach (schedule[i]) begin
      run_job(schedule[i]);
      check_part_stream(schedule[i]);
      repeat ($urandom_range(20)) @(negedge clock);
    end

    $display("%0d jobs, %0d with the truth check, %0d against the model, %0d bits checked, ACS_UNITS %0d",
             schedule.size(), truth_jobs, model_jobs, checked_bits, ACS_UNITS);
    if (failures == 0 && checked_bits > 0 && model_jobs > 0) $display("UNIT PASS");
    else $display("UNIT FAIL");
    $finish;
  end

endmodule
