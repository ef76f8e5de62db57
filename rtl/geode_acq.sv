// Short preamble search by lag-16 autocorrelation, shared by the searching channels.
module geode_acq (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        scan_enable,
  input  logic        new_sample_valid,
  input  logic [1:0]  new_sample_channel,
  input  logic [23:0] new_sample_index,
  input  logic [63:0] new_sample_data,
  output logic        acq_read_request,
  output logic [1:0]  acq_read_channel,
  output logic [8:0]  acq_read_address,
  input  logic        acq_read_grant,
  input  logic        acq_read_valid,
  input  logic [63:0] acq_read_data,
  input  logic [3:0]  channel_search,
  input  logic [15:0] energy_floor,
  output logic        detect_valid,
  output logic [1:0]  detect_channel,
  output logic [23:0] detect_ltf_start,
  output logic [20:0] detect_increment
);

  localparam int CHANNELS = 4;
  localparam int TERMS = 12;
  localparam int PLATEAU_SAMPLES = 64;
  localparam int FALL_OFFSET = 2;
  localparam int SUM_BITS = 36;
  localparam int CORDIC_STEPS = 16;

  // atan(2^-i) in 2^-24 turns, rounded
  function automatic logic [23:0] atan_entry(input logic [3:0] step);
    case (step)
      4'd0: return 24'd2097152;
      4'd1: return 24'd1238021;
      4'd2: return 24'd654136;
      4'd3: return 24'd332050;
      4'd4: return 24'd166669;
      4'd5: return 24'd83416;
      4'd6: return 24'd41718;
      4'd7: return 24'd20860;
      4'd8: return 24'd10430;
      4'd9: return 24'd5215;
      4'd10: return 24'd2608;
      4'd11: return 24'd1304;
      4'd12: return 24'd652;
      4'd13: return 24'd326;
      4'd14: return 24'd163;
      default: return 24'd81;
    endcase
  endfunction

  localparam logic [1:0] TARGET_RE = 2'd0;
  localparam logic [1:0] TARGET_IM = 2'd1;
  localparam logic [1:0] TARGET_ENERGY = 2'd2;

  // 16-bit value to 10 bits, shifted right by 6 with rounding and saturated to +-511
  function automatic logic signed [9:0] reduce(input logic [15:0] value);
    logic signed [16:0] sum;
    logic signed [10:0] rounded;
    sum = 17'(signed'(value)) + 17'sd32;
    rounded = 11'(sum >>> 6);
    if (rounded > 11'sd511) return 10'sd511;
    if (rounded < -11'sd511) return -10'sd511;
    return rounded[9:0];
  endfunction

  function automatic logic [39:0] reduce_word(input logic [63:0] word);
    return {reduce(word[63:48]), reduce(word[47:32]), reduce(word[31:16]), reduce(word[15:0])};
  endfunction

  // CHANNEL CONTROL
  // A channel is alive while its search bit is high and it has not yet detected. Work of a
  // channel that is not alive is dropped at every stage.
  logic [CHANNELS-1:0] search_last;
  logic [CHANNELS-1:0] hunting;
  logic [CHANNELS-1:0] restart;
  logic [CHANNELS-1:0] search_start;
  logic [CHANNELS-1:0] arrive;
  logic [CHANNELS-1:0] accept;
  logic [CHANNELS-1:0] collision;
  logic [CHANNELS-1:0] clear;
  logic [CHANNELS-1:0] alive;
  logic [CHANNELS-1:0] slot_valid;
  logic [CHANNELS-1:0] slot_second;
  logic [CHANNELS-1:0] keep;
  logic [CHANNELS-1:0] take;
  logic [CHANNELS-1:0] detect_now;

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      search_start[c] = channel_search[c] & ~search_last[c];
      arrive[c] = new_sample_valid && new_sample_channel == 2'(c);
      accept[c] = arrive[c] & channel_search[c] & (hunting[c] | search_start[c]);
    end
  end

  // A sample that finds two samples of its channel still waiting restarts that channel's search in
  // the next cycle, with itself as the first sample, because a lost sample would leave P and R wrong
  // for good.
  assign collision = accept & slot_second & ~take;
  assign clear = search_start | (restart & hunting);
  assign alive = channel_search & hunting & ~restart;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      search_last <= '0;
      hunting <= '0;
      restart <= '0;
    end else begin
      search_last <= channel_search;
      restart <= collision & ~detect_now;
      for (int c = 0; c < CHANNELS; c++) begin
        if (!channel_search[c]) begin
          hunting[c] <= 1'b0;
        end else if (search_start[c]) begin
          hunting[c] <= 1'b1;
        end else if (detect_now[c]) begin
          hunting[c] <= 1'b0;
        end
      end
    end
  end

  // SAMPLE SLOTS
  // A slot holds a channel's newest sample and, behind it, the one before. The two are consecutive
  // samples of the ring, so only the newest index is kept.
  logic [39:0] slot_sample [CHANNELS];   // oldest waiting sample
  logic [23:0] slot_oldest [CHANNELS];   // its index
  logic [23:0] slot_index [CHANNELS];    // newest index, or T once stopped
  logic [39:0] arriving_sample;
  logic [1:0]  tail_channel;             // sample in the detection steps
  logic [23:0] tail_index;
  logic        tail_evaluate;

  assign arriving_sample = reduce_word(new_sample_data);

  // The newest sample moves to the earlier entry when an arriving sample leaves two waiting.
  assign keep = accept & slot_valid & ~(slot_second ^ take);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      slot_valid <= '0;
      slot_second <= '0;
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (accept[c]) begin
          slot_valid[c] <= 1'b1;
          slot_second[c] <= keep[c];
        end else if (!(channel_search[c] && hunting[c])) begin
          slot_valid[c] <= 1'b0;
          slot_second[c] <= 1'b0;
        end else if (take[c]) begin
          slot_valid[c] <= slot_second[c];
          slot_second[c] <= 1'b0;
        end
      end
    end
  end

  // A stopped channel takes no samples, so its slot index keeps T from the detection to the report.
  for (genvar c = 0; c < CHANNELS; c++) begin : g_slot
    logic        slot_clock;
    logic        earlier_clock;
    logic [39:0] sample;
    logic [39:0] earlier;
    logic [23:0] index;

    geode_clock_gate slot_gate (
      .clock(clock),
      .enable(accept[c] | detect_now[c]),
      .test_enable(scan_enable),
      .gated_clock(slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      sample <= arriving_sample;
      index <= detect_now[c] ? tail_index - 24'(FALL_OFFSET) : new_sample_index;
    end

    geode_clock_gate earlier_gate (
      .clock(clock),
      .enable(keep[c]),
      .test_enable(scan_enable),
      .gated_clock(earlier_clock)
    );

    always_ff @(posedge earlier_clock) begin
      earlier <= sample;
    end

    assign slot_sample[c] = slot_second[c] ? earlier : sample;
    assign slot_oldest[c] = index - 24'(slot_second[c]);
    assign slot_index[c] = index;
  end

  // SEQUENCER
  // One sample at a time: two ring reads, then twelve terms through one pair of multipliers.
  logic [CHANNELS-1:0] candidate;
  logic                sequencer_free;
  logic                pick;
  logic [1:0]          pick_channel;
  logic [5:0]          pick_count;
  logic                busy;
  logic                live;
  logic                read_far;
  logic                capture_far;
  logic                near_ready;
  logic                far_ready;
  logic [3:0]          term_index;
  logic                issue;
  logic                issue_last;
  logic [5:0]          count [CHANNELS];
  logic [1:0]          current_channel;
  logic [23:0]         current_index;
  logic [39:0]         current_sample;
  logic                mask_near;
  logic                mask_far;
  logic                evaluate;
  logic                current_clock;

  assign candidate = slot_valid & channel_search & hunting & ~restart;
  assign issue = busy && (term_index < 4'd4 ? near_ready : far_ready);
  assign issue_last = issue && term_index == 4'(TERMS - 1);
  assign sequencer_free = !busy || issue_last;
  assign pick = sequencer_free && candidate != '0;

  // Channels take turns after the last one picked, which bounds every channel's wait.
  always_comb begin
    logic [1:0] next_channel;
    pick_channel = current_channel;
    for (int step = CHANNELS; step >= 1; step--) begin
      next_channel = current_channel + 2'(step);
      if (candidate[next_channel]) begin
        pick_channel = next_channel;
      end
    end
    take = '0;
    take[pick_channel] = pick;
  end

  assign pick_count = count[pick_channel];

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      busy <= 1'b0;
      live <= 1'b0;
      acq_read_request <= 1'b0;
      read_far <= 1'b0;
      capture_far <= 1'b0;
      near_ready <= 1'b0;
      far_ready <= 1'b0;
      term_index <= 4'd0;
      current_channel <= 2'd0;
      acq_read_address <= 9'd0;
      mask_near <= 1'b0;
      mask_far <= 1'b0;
      evaluate <= 1'b0;
      for (int c = 0; c < CHANNELS; c++) begin
        count[c] <= 6'd0;
      end
    end else begin
      live <= live & alive[current_channel];

      if (acq_read_request && acq_read_grant) begin
        read_far <= 1'b1;
        acq_read_address <= acq_read_address - 9'd16;
        if (read_far) begin
          acq_read_request <= 1'b0;
        end
      end

      if (acq_read_valid) begin
        capture_far <= 1'b1;
        if (capture_far) begin
          far_ready <= 1'b1;
        end else begin
          near_ready <= 1'b1;
        end
      end

      if (issue) begin
        term_index <= term_index + 4'd1;
      end
      if (issue_last) begin
        busy <= 1'b0;
      end

      // Samples from before the start of the search count as zero, so P and R equal the exact
      // window sums from the 32nd sample on.
      if (pick) begin
        busy <= 1'b1;
        live <= 1'b1;
        acq_read_request <= 1'b1;
        read_far <= 1'b0;
        capture_far <= 1'b0;
        near_ready <= 1'b0;
        far_ready <= 1'b0;
        term_index <= 4'd0;
        current_channel <= pick_channel;
        acq_read_address <= slot_oldest[pick_channel][8:0] - 9'd16;
        mask_near <= pick_count < 6'd16;
        mask_far <= pick_count < 6'd32;
        evaluate <= pick_count >= 6'd31;
      end

      for (int c = 0; c < CHANNELS; c++) begin
        if (clear[c]) begin
          count[c] <= 6'd0;
        end else if (take[c] && count[c] != 6'd32) begin
          count[c] <= count[c] + 6'd1;
        end
      end
    end
  end

  assign acq_read_channel = current_channel;

  geode_clock_gate current_gate (
    .clock(clock),
    .enable(pick),
    .test_enable(scan_enable),
    .gated_clock(current_clock)
  );

  always_ff @(posedge current_clock) begin
    current_index <= slot_oldest[pick_channel];
    current_sample <= slot_sample[pick_channel];
  end

  // DELAYED SAMPLES
  // u is r(n - 16) and v is r(n - 32), both reduced.
  logic [39:0] near_sample;
  logic [39:0] far_sample;
  logic [39:0] read_sample;
  logic        near_clock;
  logic        far_clock;

  assign read_sample = reduce_word(acq_read_data);

  geode_clock_gate near_gate (
    .clock(clock),
    .enable(acq_read_valid & ~capture_far),
    .test_enable(scan_enable),
    .gated_clock(near_clock)
  );

  geode_clock_gate far_gate (
    .clock(clock),
    .enable(acq_read_valid & capture_far),
    .test_enable(scan_enable),
    .gated_clock(far_clock)
  );

  always_ff @(posedge near_clock) begin
    near_sample <= mask_near ? 40'd0 : read_sample;
  end

  always_ff @(posedge far_clock) begin
    far_sample <= mask_far ? 40'd0 : read_sample;
  end

  // TERM SELECT
  // Each term is first_a * first_b + second_a * second_b, or their difference, added into one of
  // P_re, P_im and R. Terms 0 to 3 add u* r(n) and terms 4 to 7 subtract u conj(v), real part then
  // imaginary part, branch 0 then branch 1. Terms 8 to 11 add |u|^2 and subtract |v|^2 of branch 0,
  // then of branch 1. A negated product takes -v, which stays inside 10 bits.
  logic signed [9:0]  u_re;
  logic signed [9:0]  u_im;
  logic signed [9:0]  v_re;
  logic signed [9:0]  v_im;
  logic signed [9:0]  r_re;
  logic signed [9:0]  r_im;
  logic               term_branch;
  logic signed [9:0]  select_first_a;
  logic signed [9:0]  select_first_b;
  logic signed [9:0]  select_second_a;
  logic signed [9:0]  select_second_b;
  logic               select_difference;
  logic               select_first;
  logic [1:0]         select_target;

  always_comb begin
    term_branch = term_index[1];
    u_re = near_sample[20 * term_branch +: 10];
    u_im = near_sample[20 * term_branch + 10 +: 10];
    v_re = far_sample[20 * term_branch +: 10];
    v_im = far_sample[20 * term_branch + 10 +: 10];
    r_re = current_sample[20 * term_branch +: 10];
    r_im = current_sample[20 * term_branch + 10 +: 10];

    // the first term into each sum starts from the channel's stored value
    select_first = term_index < 4'd2 || term_index == 4'd8;
    select_first_a = u_re;
    select_second_a = u_im;
    select_difference = term_index[0];
    if (term_index[3]) begin
      select_target = TARGET_ENERGY;
      select_difference = 1'b0;
      select_first_a = term_index[0] ? -v_re : u_re;
      select_first_b = term_index[0] ? v_re : u_re;
      select_second_a = term_index[0] ? -v_im : u_im;
      select_second_b = term_index[0] ? v_im : u_im;
    end else if (term_index[2]) begin
      select_target = term_index[0] ? TARGET_IM : TARGET_RE;
      select_first_b = term_index[0] ? v_im : -v_re;
      select_second_b = term_index[0] ? v_re : -v_im;
    end else begin
      select_target = term_index[0] ? TARGET_IM : TARGET_RE;
      select_first_b = term_index[0] ? r_im : r_re;
      select_second_b = term_index[0] ? r_re : r_im;
    end
  end

  // TERM PIPELINE
  logic               operand_valid;
  logic               operand_last;
  logic               operand_first;
  logic               operand_difference;
  logic [1:0]         operand_target;
  logic [1:0]         operand_channel;
  logic signed [9:0]  operand_first_a;
  logic signed [9:0]  operand_first_b;
  logic signed [9:0]  operand_second_a;
  logic signed [9:0]  operand_second_b;
  logic               product_valid;
  logic               product_last;
  logic               product_first;
  logic               product_difference;
  logic [1:0]         product_target;
  logic [1:0]         product_channel;
  logic signed [18:0] product_first_term;
  logic signed [18:0] product_second_term;
  logic               term_valid;
  logic               term_last;
  logic               term_first;
  logic [1:0]         term_target;
  logic [1:0]         term_channel;
  logic signed [19:0] term;
  logic               term_apply;
  logic               pipeline_clock;
  logic               pipeline_enable;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      operand_valid <= 1'b0;
      product_valid <= 1'b0;
      term_valid <= 1'b0;
    end else begin
      operand_valid <= issue & live & alive[current_channel];
      product_valid <= operand_valid & alive[operand_channel];
      term_valid <= product_valid & alive[product_channel];
    end
  end

  geode_clock_gate pipeline_gate (
    .clock(clock),
    .enable(pipeline_enable),
    .test_enable(scan_enable),
    .gated_clock(pipeline_clock)
  );

  always_ff @(posedge pipeline_clock) begin
    operand_last <= issue_last;
    operand_first <= select_first;
    operand_difference <= select_difference;
    operand_target <= select_target;
    operand_channel <= current_channel;
    operand_first_a <= select_first_a;
    operand_first_b <= select_first_b;
    operand_second_a <= select_second_a;
    operand_second_b <= select_second_b;

    product_last <= operand_last;
    product_first <= operand_first;
    product_difference <= operand_difference;
    product_target <= operand_target;
    product_channel <= operand_channel;
    product_first_term <= 19'(operand_first_a * operand_first_b);
    product_second_term <= 19'(operand_second_a * operand_second_b);

    term_last <= product_last;
    term_first <= product_first;
    term_target <= product_target;
    term_channel <= product_channel;
    term <= product_difference ? 20'(product_first_term) - 20'(product_second_term)
                               : 20'(product_first_term) + 20'(product_second_term);
  end

  assign term_apply = term_valid & alive[term_channel];

  // CORRELATION AND ENERGY
  // The sums of the sample in flight build up in shared working registers, and the channel's
  // registers take them with its last term. The sums wrap in their widths between terms, and every
  // value after a sample's last term is in range.
  logic signed [24:0] correlation_re [CHANNELS];
  logic signed [24:0] correlation_im [CHANNELS];
  logic [23:0]        energy [CHANNELS];
  logic signed [24:0] working_re;
  logic signed [24:0] working_im;
  logic [24:0]        working_energy;
  logic [24:0]        accumulate_in;
  logic [24:0]        accumulate_out;

  // A channel's registers are not cleared at a restart. Its first sample starts from zero instead.
  logic [CHANNELS-1:0] fresh;
  logic [24:0]         stored;

  always_comb begin
    case (term_target)
      TARGET_RE: stored = correlation_re[term_channel];
      TARGET_IM: stored = correlation_im[term_channel];
      default: stored = 25'(energy[term_channel]);
    endcase
    if (!term_first) begin
      accumulate_in = term_target == TARGET_RE ? working_re : term_target == TARGET_IM ? working_im : working_energy;
    end else if (fresh[term_channel]) begin
      accumulate_in = 25'd0;
    end else begin
      accumulate_in = stored;
    end
  end

  assign accumulate_out = accumulate_in + 25'(term);

  always_ff @(posedge pipeline_clock) begin
    if (term_valid && term_target == TARGET_RE) begin
      working_re <= accumulate_out;
    end
    if (term_valid && term_target == TARGET_IM) begin
      working_im <= accumulate_out;
    end
    if (term_valid && term_target == TARGET_ENERGY) begin
      working_energy <= accumulate_out;
    end
  end

  logic [CHANNELS-1:0] write_back;

  always_comb begin
    write_back = '0;
    write_back[term_channel] = term_apply & term_last;
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      fresh <= '1;
    end else begin
      fresh <= (fresh & ~write_back) | clear;
    end
  end

  for (genvar c = 0; c < CHANNELS; c++) begin : g_sums
    logic               sums_clock;
    logic signed [24:0] sum_re;
    logic signed [24:0] sum_im;
    logic [23:0]        sum_energy;

    geode_clock_gate sums_gate (
      .clock(clock),
      .enable(write_back[c]),
      .test_enable(scan_enable),
      .gated_clock(sums_clock)
    );

    // The last term is an energy term, so P is complete in the working registers.
    always_ff @(posedge sums_clock) begin
      sum_re <= working_re;
      sum_im <= working_im;
      sum_energy <= accumulate_out[23:0];
    end

    assign correlation_re[c] = sum_re;
    assign correlation_im[c] = sum_im;
    assign energy[c] = sum_energy;
  end

  // DETECTION STEPS
  // The steps read the working registers. The next sample's first term changes working_re seven
  // cycles after this sample's last term issued and its first energy term changes working_energy
  // fifteen cycles after, so P is copied in the first step and R is read until the fourth.
  logic [4:0]  detect_step;
  logic signed [24:0] snapshot_re;
  logic signed [24:0] snapshot_im;
  logic        snapshot_clock;
  logic [25:0] work_a;
  logic [25:0] work_b;
  logic [23:0] window_energy;
  logic        plateau;
  logic        peak;
  logic        tail_clock;
  logic        work_clock;

  assign window_energy = working_energy[23:0];

  geode_clock_gate tail_gate (
    .clock(clock),
    .enable(issue_last),
    .test_enable(scan_enable),
    .gated_clock(tail_clock)
  );

  always_ff @(posedge tail_clock) begin
    tail_channel <= current_channel;
    tail_index <= current_index;
    tail_evaluate <= evaluate;
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      detect_step <= '0;
    end else begin
      detect_step[0] <= term_apply & term_last;
      for (int step = 1; step < 5; step++) begin
        detect_step[step] <= detect_step[step - 1] & alive[tail_channel];
      end
    end
  end

  geode_clock_gate snapshot_gate (
    .clock(clock),
    .enable(detect_step[0]),
    .test_enable(scan_enable),
    .gated_clock(snapshot_clock)
  );

  always_ff @(posedge snapshot_clock) begin
    snapshot_re <= working_re;
    snapshot_im <= working_im;
  end

  geode_clock_gate work_gate (
    .clock(clock),
    .enable(detect_step[0] | detect_step[1] | detect_step[2]),
    .test_enable(scan_enable),
    .gated_clock(work_clock)
  );

  always_ff @(posedge work_clock) begin
    if (detect_step[0]) begin
      // magnitudes of both parts
      work_a <= 26'(working_re[24] ? -working_re : working_re);
      work_b <= 26'(working_im[24] ? -working_im : working_im);
    end else if (detect_step[1]) begin
      // larger part and half the smaller one
      work_a <= work_a >= work_b ? work_a : work_b;
      work_b <= work_a >= work_b ? work_b >> 1 : work_a >> 1;
    end else begin
      // mag(P) and 3 R
      work_a <= work_a + work_b;
      work_b <= 26'(window_energy) + {1'b0, window_energy, 1'b0};
    end
  end

  // plateau and latch conditions
  always_ff @(posedge pipeline_clock) begin
    if (detect_step[3]) begin
      plateau <= {work_a, 1'b0} >= 27'(window_energy) && window_energy >= 24'(energy_floor);
      peak <= {work_a, 2'b00} >= 28'(work_b);
    end
  end

  // CHANNEL DECISION
  logic [5:0]          run [CHANNELS];
  logic [CHANNELS-1:0] armed;
  logic [CHANNELS-1:0] report_pending;
  logic                decide;
  logic [CHANNELS-1:0] latch;
  logic signed [SUM_BITS-1:0] latched_re [CHANNELS];
  logic signed [SUM_BITS-1:0] latched_im [CHANNELS];
  logic [CHANNELS-1:0] report_take;

  assign decide = detect_step[4] & alive[tail_channel] & tail_evaluate;

  always_comb begin
    detect_now = '0;
    latch = '0;
    detect_now[tail_channel] = decide & armed[tail_channel] & ~plateau;
    latch[tail_channel] = decide & armed[tail_channel] & plateau & peak;
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      armed <= '0;
      report_pending <= '0;
      for (int c = 0; c < CHANNELS; c++) begin
        run[c] <= 6'd0;
      end
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (clear[c]) begin
          armed[c] <= 1'b0;
          run[c] <= 6'd0;
        end else if (decide && tail_channel == 2'(c) && !armed[c]) begin
          if (!plateau) begin
            run[c] <= 6'd0;
          end else if (run[c] == 6'(PLATEAU_SAMPLES - 1)) begin
            armed[c] <= 1'b1;
          end else begin
            run[c] <= run[c] + 6'd1;
          end
        end

        if (!channel_search[c] || clear[c]) begin
          report_pending[c] <= 1'b0;
        end else if (detect_now[c]) begin
          report_pending[c] <= 1'b1;
        end else if (report_take[c]) begin
          report_pending[c] <= 1'b0;
        end
      end
    end
  end

  // PLATEAU SUM
  // P_s sums P over the armed samples with 4 mag(P) >= 3 R. One adder pair serves all channels and
  // adds the low 18 bits in the decision step and the high 18 bits, with the carry, in the next. A
  // channel that reaches its fall with nothing summed reports the angle of zero, which is zero. The
  // sums wrap at 36 bits, over 2,000 samples of full-scale P, where an STF gives at most about 550.
  localparam int HALF_BITS = SUM_BITS / 2;

  logic [CHANNELS-1:0]        has_latch;
  logic [CHANNELS-1:0]        latch_high;
  logic signed [SUM_BITS-1:0] selected_re;
  logic signed [SUM_BITS-1:0] selected_im;
  logic [SUM_BITS-1:0]        base_re;
  logic [SUM_BITS-1:0]        base_im;
  logic [SUM_BITS-1:0]        addend_re;
  logic [SUM_BITS-1:0]        addend_im;
  logic [HALF_BITS:0]         low_re;
  logic [HALF_BITS:0]         low_im;
  logic [HALF_BITS-1:0]       high_re;
  logic [HALF_BITS-1:0]       high_im;
  logic [1:0]                 start_channel;
  logic                       low_clock;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      has_latch <= '0;
      latch_high <= '0;
    end else begin
      latch_high <= latch;
      has_latch <= (has_latch | latch_high) & ~clear;
    end
  end

  assign selected_re = latched_re[tail_channel];
  assign selected_im = latched_im[tail_channel];
  assign base_re = has_latch[tail_channel] ? selected_re : '0;
  assign base_im = has_latch[tail_channel] ? selected_im : '0;
  assign addend_re = SUM_BITS'(snapshot_re);
  assign addend_im = SUM_BITS'(snapshot_im);

  geode_clock_gate low_gate (
    .clock(clock),
    .enable(detect_step[4]),
    .test_enable(scan_enable),
    .gated_clock(low_clock)
  );

  always_ff @(posedge low_clock) begin
    low_re <= {1'b0, base_re[HALF_BITS-1:0]} + {1'b0, addend_re[HALF_BITS-1:0]};
    low_im <= {1'b0, base_im[HALF_BITS-1:0]} + {1'b0, addend_im[HALF_BITS-1:0]};
  end

  assign high_re = base_re[SUM_BITS-1:HALF_BITS] + addend_re[SUM_BITS-1:HALF_BITS] + HALF_BITS'(low_re[HALF_BITS]);
  assign high_im = base_im[SUM_BITS-1:HALF_BITS] + addend_im[SUM_BITS-1:HALF_BITS] + HALF_BITS'(low_im[HALF_BITS]);

  for (genvar c = 0; c < CHANNELS; c++) begin : g_latched
    logic                       latched_clock;
    logic signed [SUM_BITS-1:0] value_re;
    logic signed [SUM_BITS-1:0] value_im;

    geode_clock_gate latched_gate (
      .clock(clock),
      .enable(latch_high[c]),
      .test_enable(scan_enable),
      .gated_clock(latched_clock)
    );

    always_ff @(posedge latched_clock) begin
      value_re <= {high_re, low_re[HALF_BITS-1:0]};
      value_im <= {high_im, low_im[HALF_BITS-1:0]};
    end

    assign latched_re[c] = value_re;
    assign latched_im[c] = value_im;
  end

  // CORDIC
  // Vectoring mode on P_s with four guard bits, bit-serial: x and y are rotating shift registers,
  // least significant bit first, and one step of 42 bits takes 42 cycles. The term x >>> i of a
  // step is read at tap i, with the sign held once the tap runs past the old bits.
  localparam int CORDIC_BITS = SUM_BITS + 6;
  localparam int ANGLE_BITS = 24;

  logic                cordic_busy;
  logic                cordic_negate;    // first pass: x = -x, y = -y
  logic                cordic_live;
  logic                cordic_zero;
  logic                cordic_output;
  logic [5:0]          cordic_bit;
  logic [3:0]          cordic_step;
  logic [1:0]          cordic_channel;
  logic                cordic_start;
  logic [CORDIC_BITS-1:0] cordic_x;
  logic [CORDIC_BITS-1:0] cordic_y;
  logic [ANGLE_BITS-1:0]  cordic_z;
  logic                cordic_rotate_up;
  logic                rotate_up_held;
  logic                x_sign;
  logic                y_sign;
  logic                x_carry;
  logic                y_carry;
  logic                z_carry;
  logic                tap_inside;
  logic                x_tap;
  logic                y_tap;
  logic                x_addend;
  logic                y_addend;
  logic                z_addend;
  logic                atan_bit;
  logic [23:0]         atan_value;
  logic                x_in;
  logic                x_carry_in;
  logic                y_carry_in;
  logic                z_carry_in;
  logic                x_sum;
  logic                y_sum;
  logic                z_sum;
  logic                last_bit;
  logic signed [SUM_BITS-1:0] start_re;
  logic signed [SUM_BITS-1:0] start_im;
  logic                cordic_clock;

  assign cordic_start = !cordic_busy && !cordic_output && report_pending != '0 && channel_search[start_channel];

  always_comb begin
    start_channel = 2'd0;
    for (int c = CHANNELS - 1; c >= 0; c--) begin
      if (report_pending[c]) begin
        start_channel = 2'(c);
      end
    end
  end

  always_comb begin
    report_take = '0;
    report_take[start_channel] = cordic_start;
  end

  assign start_re = latched_re[start_channel];
  assign start_im = latched_im[start_channel];

  // BIT SLICE
  // A step adds y >>> i to x and subtracts x >>> i from y when y >= 0, and the reverse when y < 0.
  assign last_bit = cordic_bit == 6'(CORDIC_BITS - 1);
  assign cordic_rotate_up = cordic_bit == 6'd0 ? !cordic_y[CORDIC_BITS-1] : rotate_up_held;
  assign tap_inside = 7'(cordic_bit) + 7'(cordic_step) < 7'(CORDIC_BITS);
  assign x_tap = tap_inside ? cordic_x[6'(cordic_step)] : x_sign;
  assign y_tap = tap_inside ? cordic_y[6'(cordic_step)] : y_sign;

  always_comb begin
    if (cordic_negate) begin
      x_in = 1'b0;
      x_addend = ~cordic_x[0];
      y_addend = ~cordic_y[0];
      x_carry_in = cordic_bit == 6'd0 ? 1'b1 : x_carry;
      y_carry_in = cordic_bit == 6'd0 ? 1'b1 : y_carry;
    end else begin
      x_in = cordic_x[0];
      x_addend = cordic_rotate_up ? y_tap : ~y_tap;
      y_addend = cordic_rotate_up ? ~x_tap : x_tap;
      x_carry_in = cordic_bit == 6'd0 ? !cordic_rotate_up : x_carry;
      y_carry_in = cordic_bit == 6'd0 ? cordic_rotate_up : y_carry;
    end
    atan_value = atan_entry(cordic_step);
    atan_bit = cordic_bit < 6'(ANGLE_BITS) ? atan_value[cordic_bit[4:0]] : 1'b0;
    z_addend = cordic_rotate_up ? atan_bit : ~atan_bit;
    z_carry_in = cordic_bit == 6'd0 ? !cordic_rotate_up : z_carry;
  end

  assign x_sum = x_in ^ x_addend ^ x_carry_in;
  assign y_sum = (cordic_negate ? 1'b0 : cordic_y[0]) ^ y_addend ^ y_carry_in;
  assign z_sum = cordic_z[0] ^ z_addend ^ z_carry_in;

  // CORDIC CONTROL
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      cordic_busy <= 1'b0;
      cordic_negate <= 1'b0;
      cordic_live <= 1'b0;
      cordic_zero <= 1'b0;
      cordic_output <= 1'b0;
      cordic_bit <= 6'd0;
      cordic_step <= 4'd0;
      cordic_channel <= 2'd0;
    end else begin
      cordic_live <= cordic_live & channel_search[cordic_channel];
      cordic_output <= cordic_busy && !cordic_negate && last_bit && cordic_step == 4'(CORDIC_STEPS - 1);
      if (cordic_start) begin
        cordic_busy <= 1'b1;
        cordic_negate <= start_re < 0;
        cordic_live <= 1'b1;
        cordic_zero <= !has_latch[start_channel] || (start_re == 0 && start_im == 0);
        cordic_bit <= 6'd0;
        cordic_step <= 4'd0;
        cordic_channel <= start_channel;
      end else if (cordic_busy) begin
        cordic_bit <= last_bit ? 6'd0 : cordic_bit + 6'd1;
        if (last_bit) begin
          cordic_negate <= 1'b0;
          if (!cordic_negate) begin
            cordic_step <= cordic_step + 4'd1;
            if (cordic_step == 4'(CORDIC_STEPS - 1)) begin
              cordic_busy <= 1'b0;
            end
          end
        end
      end
    end
  end

  geode_clock_gate cordic_gate (
    .clock(clock),
    .enable(cordic_start | cordic_busy),
    .test_enable(scan_enable),
    .gated_clock(cordic_clock)
  );

  // A negative real part starts from the opposite point and half a turn.
  always_ff @(posedge cordic_clock) begin
    if (cordic_start) begin
      cordic_x <= CORDIC_BITS'(start_re) << 4;
      cordic_y <= CORDIC_BITS'(start_im) << 4;
      cordic_z <= start_re < 0 ? 24'h800000 : 24'd0;
    end else begin
      cordic_x <= {x_sum, cordic_x[CORDIC_BITS-1:1]};
      cordic_y <= {y_sum, cordic_y[CORDIC_BITS-1:1]};
      if (!cordic_negate && cordic_bit < 6'(ANGLE_BITS)) begin
        cordic_z <= {z_sum, cordic_z[ANGLE_BITS-1:1]};
      end
      if (cordic_bit == 6'd0) begin
        rotate_up_held <= !cordic_y[CORDIC_BITS-1];
        x_sign <= cordic_x[CORDIC_BITS-1];
        y_sign <= cordic_y[CORDIC_BITS-1];
      end
      x_carry <= (x_in & x_addend) | (x_in & x_carry_in) | (x_addend & x_carry_in);
      y_carry <= ((cordic_negate ? 1'b0 : cordic_y[0]) & y_addend) |
                 ((cordic_negate ? 1'b0 : cordic_y[0]) & y_carry_in) | (y_addend & y_carry_in);
      z_carry <= (cordic_z[0] & z_addend) | (cordic_z[0] & z_carry_in) | (z_addend & z_carry_in);
    end
  end

  // REPORT
  // increment = -angle / 16 with rounding. The angle's range never reaches the saturation.
  logic signed [24:0] angle;
  logic signed [24:0] increment_rounded;

  assign angle = cordic_zero ? 25'sd0 : 25'(signed'(cordic_z));
  assign increment_rounded = 25'sd8 - angle;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      detect_valid <= 1'b0;
      detect_channel <= 2'd0;
      detect_ltf_start <= 24'd0;
      detect_increment <= 21'd0;
    end else begin
      detect_valid <= cordic_output & cordic_live & channel_search[cordic_channel];
      if (cordic_output) begin
        detect_channel <= cordic_channel;
        detect_ltf_start <= slot_index[cordic_channel];
        detect_increment <= 21'(increment_rounded >>> 4);
      end
    end
  end

  // CLOCK ENABLE
  assign pipeline_enable = busy | operand_valid | product_valid | term_valid | detect_step[3];

endmodule
