// Maximal-ratio combiner with pilot phase tracking and soft-value scaling.
module geode_comb
  import geode_phy_pkg::*;
(
  input  logic        clock,
  input  logic        reset_n,
  input  logic        scan_enable,
  input  logic        comb_start,
  input  logic [1:0]  job_channel,
  input  logic [1:0]  job_mcs,
  input  logic [10:0] job_symbol,
  output logic        comb_done,
  output logic        comb_tone_read_request,
  output logic [6:0]  comb_tone_read_bin,
  input  logic        tone_read_valid,
  input  logic [31:0] tone_y0,
  input  logic [31:0] tone_y1,
  output logic        estimate_read_request,
  output logic [8:0]  estimate_read_address,
  input  logic        estimate_read_valid,
  input  logic [63:0] estimate_read_data,
  output logic        soft_valid,
  output logic [7:0]  soft_i,
  output logic [7:0]  soft_q,
  output logic        soft_last,
  output logic        track_valid,
  output logic [1:0]  track_channel,
  output logic [23:0] track_phase,

  // LINK QUALITY TAPS
  output logic        lqi_clock,
  output logic [27:0] lqi_combined_real,
  output logic [27:0] lqi_combined_imaginary,
  output logic [2:0]  lqi_combined_exponent,
  output logic        lqi_pilot_term_negative,
  output logic        lqi_stage_valid,
  output logic        lqi_stage_pilot,
  output logic [2:0]  lqi_accumulate_count,
  output logic [25:0] lqi_power,
  output logic        lqi_power_ready,
  output logic [4:0]  lqi_shift
);

  // One tone every two cycles. Offsets count from the request cycle T: mantissas at T + 2,
  // branch products at T + 3 and T + 4, z at T + 5, pilot sum or z' at T + 6, weight operands
  // selected at T + 7 (real) and T + 8 (imaginary), soft value out at T + 11.
  localparam int STAGES = 11;

  // The data pass starts while the divider runs, so that its first z' meets the weight.
  localparam logic [3:0] DATA_LEAD = 4'd5;

  localparam int CORDIC_STEPS = 16;

  // CONTROL
  logic       busy;
  logic       pilot_issuing;
  logic [2:0] pilot_count;
  logic       data_issuing;
  logic       issue_phase;
  logic [6:0] logical_count;
  logic [1:0] copy_count;
  logic [6:0] data_index;
  logic       issue_pilot;
  logic       issue_data;
  logic       issue_pilot_last;
  logic       issue_data_last;
  logic [6:0] logical_last;
  logic [1:0] copy_last;

  assign logical_last = logical_symbols(job_mcs) - 7'd1;
  assign copy_last = 2'((3'd1 << repetition_log2(job_mcs)) - 3'd1);
  assign issue_pilot = pilot_issuing && !issue_phase;
  assign issue_data = data_issuing && !issue_phase;
  assign issue_pilot_last = pilot_count == 3'd7;
  assign issue_data_last = logical_count == logical_last && copy_count == copy_last;

  // Data index to active index and bin. The pilots split the data tones into nine runs, and
  // d < 48 holds exactly for the negative tones.
  logic [3:0] pilots_below;
  logic [6:0] data_active;
  logic [6:0] data_bin;

  always_comb begin
    pilots_below = 4'd0;
    if (data_index >= 7'd3) pilots_below = 4'd1;
    if (data_index >= 7'd16) pilots_below = 4'd2;
    if (data_index >= 7'd29) pilots_below = 4'd3;
    if (data_index >= 7'd42) pilots_below = 4'd4;
    if (data_index >= 7'd54) pilots_below = 4'd5;
    if (data_index >= 7'd67) pilots_below = 4'd6;
    if (data_index >= 7'd80) pilots_below = 4'd7;
    if (data_index >= 7'd93) pilots_below = 4'd8;
  end

  assign data_active = data_index + 7'(pilots_below);
  assign data_bin = data_index + 7'(pilots_below) + ((data_index < 7'd48) ? 7'd76 : 7'd77);

  logic [6:0] pilot_active;
  logic [6:0] pilot_bin;

  assign pilot_active = pilot_active_index(int'(pilot_count));
  assign pilot_bin = active_to_bin(pilot_active_index(int'(pilot_count)));

  logic [STAGES-1:0] stage_valid;
  logic [STAGES-1:0] stage_pilot;
  logic [STAGES-1:0] stage_last;

  logic       sum_ready;
  logic       shift_ready;
  logic       normal_ready;
  logic       square_wait;
  logic       square_ready;
  logic       power_ready;
  logic       divider_running;
  logic [3:0] divider_count;
  logic       divider_finished;
  logic       weight_wait;
  logic       weight_load;
  logic       weight_ready;
  logic       cordic_running;
  logic [3:0] cordic_count;
  logic [2:0] accumulate_count;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      busy <= 1'b0;
      pilot_issuing <= 1'b0;
      pilot_count <= '0;
      data_issuing <= 1'b0;
      issue_phase <= 1'b0;
      logical_count <= '0;
      copy_count <= '0;
      data_index <= '0;
      stage_valid <= '0;
      stage_pilot <= '0;
      stage_last <= '0;
      accumulate_count <= '0;
      sum_ready <= 1'b0;
      shift_ready <= 1'b0;
      normal_ready <= 1'b0;
      square_wait <= 1'b0;
      square_ready <= 1'b0;
      power_ready <= 1'b0;
      divider_running <= 1'b0;
      divider_count <= '0;
      divider_finished <= 1'b0;
      weight_wait <= 1'b0;
      weight_load <= 1'b0;
      weight_ready <= 1'b0;
      cordic_running <= 1'b0;
      cordic_count <= '0;
      track_valid <= 1'b0;
      comb_tone_read_request <= 1'b0;
      comb_tone_read_bin <= '0;
      estimate_read_request <= 1'b0;
      estimate_read_address <= '0;
      soft_valid <= 1'b0;
      soft_last <= 1'b0;
      comb_done <= 1'b0;
    end else begin
      // pilot pass
      if (comb_start) begin
        busy <= 1'b1;
        pilot_issuing <= 1'b1;
        pilot_count <= '0;
        accumulate_count <= '0;
        weight_ready <= 1'b0;
      end
      if (comb_start || (divider_running && divider_count == DATA_LEAD)) begin
        issue_phase <= 1'b0;
      end else begin
        issue_phase <= !issue_phase;
      end
      if (issue_pilot) begin
        pilot_count <= pilot_count + 3'd1;
        if (issue_pilot_last) pilot_issuing <= 1'b0;
      end

      // data pass in despreading order
      if (divider_running && divider_count == DATA_LEAD) begin
        data_issuing <= 1'b1;
        logical_count <= '0;
        copy_count <= '0;
        data_index <= '0;
      end
      if (issue_data) begin
        if (copy_count == copy_last) begin
          copy_count <= '0;
          logical_count <= logical_count + 7'd1;
          data_index <= logical_count + 7'd1;
        end else begin
          copy_count <= copy_count + 2'd1;
          data_index <= data_index + logical_symbols(job_mcs);
        end
        if (issue_data_last) data_issuing <= 1'b0;
      end

      comb_tone_read_request <= issue_pilot || issue_data;
      estimate_read_request <= issue_pilot || issue_data;
      if (issue_pilot) begin
        comb_tone_read_bin <= pilot_bin;
        estimate_read_address <= {job_channel, pilot_active};
      end else if (issue_data) begin
        comb_tone_read_bin <= data_bin;
        estimate_read_address <= {job_channel, data_active};
      end else begin
        comb_tone_read_bin <= '0;
        estimate_read_address <= '0;
      end

      stage_valid <= {stage_valid[STAGES-2:0], issue_pilot || issue_data};
      stage_pilot <= {stage_pilot[STAGES-2:0], issue_pilot};
      stage_last <= {stage_last[STAGES-2:0], issue_pilot ? issue_pilot_last : issue_data_last};

      // weight and phase sequence
      if (stage_valid[6] && stage_pilot[6]) begin
        accumulate_count <= accumulate_count + 3'd1;
      end
      sum_ready <= stage_valid[6] && stage_pilot[6] && stage_last[6];
      shift_ready <= sum_ready;
      normal_ready <= shift_ready;
      square_wait <= normal_ready;
      square_ready <= square_wait;
      power_ready <= square_ready;
      if (power_ready) begin
        divider_running <= 1'b1;
        divider_count <= 4'd14;
      end else if (divider_running) begin
        divider_count <= divider_count - 4'd1;
        if (divider_count == 4'd0) divider_running <= 1'b0;
      end
      divider_finished <= divider_running && divider_count == 4'd0;
      weight_wait <= divider_finished;
      weight_load <= weight_wait;
      if (weight_load) weight_ready <= 1'b1;

      track_valid <= 1'b0;
      if (normal_ready) begin
        cordic_running <= 1'b1;
        cordic_count <= '0;
      end else if (cordic_running) begin
        cordic_count <= cordic_count + 4'd1;
        if (cordic_count == 4'(CORDIC_STEPS - 1)) begin
          cordic_running <= 1'b0;
          track_valid <= 1'b1;
        end
      end

      // soft output
      soft_valid <= stage_valid[10] && !stage_pilot[10];
      soft_last <= stage_valid[10] && !stage_pilot[10] && stage_last[10];
      comb_done <= soft_valid && soft_last;
      if (comb_done) begin
        busy <= 1'b0;
        weight_ready <= 1'b0;
      end
    end
  end

  assert property (@(posedge clock) disable iff (!reset_n) !(stage_valid[7] && !stage_pilot[7]) || weight_ready);
  assert property (@(posedge clock) disable iff (!reset_n) !stage_valid[2] || (tone_read_valid && estimate_read_valid));

  // DATAPATH CLOCK
  logic datapath_clock;

  geode_clock_gate datapath_gate (
    .clock(clock),
    .enable(busy || comb_start),
    .test_enable(scan_enable),
    .gated_clock(datapath_clock)
  );

  // SYMBOL SIGN
  // s mod 511 is taken as (s[10:9] + s[8:0]) mod 511, one register stage ahead of the lookup.
  logic [9:0] symbol_folded;
  logic [8:0] symbol_reduced;
  logic       symbol_negative;

  assign symbol_folded = {1'b0, job_symbol[8:0]} + {8'd0, job_symbol[10:9]};

  always_ff @(posedge datapath_clock) begin
    symbol_reduced <= (symbol_folded >= 10'd511) ? 9'(symbol_folded - 10'd511) : symbol_folded[8:0];
    symbol_negative <= PN9_SEQUENCE[symbol_reduced];
  end

  // TONE MANTISSAS, T + 2
  // Each tone's H and Y are cut to 13-bit mantissas with one exponent for H and one for Y,
  // shared by both branches, and the exponent of z is their sum. The operands of the
  // three-product form of conj(H) Y are formed here for both branches.
  function automatic logic [1:0] tone_exponent(logic [63:0] word);
    logic [14:0] magnitude;
    magnitude = '0;
    for (int part = 0; part < 4; part++) begin
      magnitude = magnitude | (word[16*part +: 15] ^ {15{word[16*part+15]}});
    end
    if (magnitude[14]) return 2'd3;
    if (magnitude[13]) return 2'd2;
    if (magnitude[12]) return 2'd1;
    return 2'd0;
  endfunction

  function automatic logic signed [12:0] mantissa(logic [15:0] part, logic [1:0] exponent);
    return 13'(signed'(part) >>> exponent);
  endfunction

  // conj(H) Y = (k1 + k3) + j (k1 + k2) with k1 = yi (hi - hq), k2 = hi (yq - yi), k3 = hq (yi + yq)
  function automatic logic [80:0] gauss_operands(logic signed [12:0] hi, logic signed [12:0] hq,
                                                 logic signed [12:0] yi, logic signed [12:0] yq);
    logic signed [13:0] estimate_difference;
    logic signed [13:0] tone_difference;
    logic signed [13:0] tone_sum;
    estimate_difference = 14'(hi) - 14'(hq);
    tone_difference = 14'(yq) - 14'(yi);
    tone_sum = 14'(yi) + 14'(yq);
    return {yi, estimate_difference, hi, tone_difference, hq, tone_sum};
  endfunction

  logic [1:0]  estimate_exponent;
  logic [1:0]  tone_value_exponent;
  logic [63:0] tone_word;
  logic [80:0] operand_next [2];
  logic [80:0] operand [2];
  logic [2:0]  mantissa_exponent;

  assign tone_word = {tone_y1, tone_y0};
  assign estimate_exponent = tone_exponent(estimate_read_data);
  assign tone_value_exponent = tone_exponent(tone_word);

  always_comb begin
    for (int branch = 0; branch < 2; branch++) begin
      operand_next[branch] = gauss_operands(mantissa(estimate_read_data[32*branch +: 16], estimate_exponent),
                                            mantissa(estimate_read_data[32*branch+16 +: 16], estimate_exponent),
                                            mantissa(tone_word[32*branch +: 16], tone_value_exponent),
                                            mantissa(tone_word[32*branch+16 +: 16], tone_value_exponent));
    end
  end

  always_ff @(posedge datapath_clock) begin
    if (stage_valid[2]) begin
      operand[0] <= operand_next[0];
      operand[1] <= operand_next[1];
      mantissa_exponent <= 3'(estimate_exponent) + 3'(tone_value_exponent);
    end
  end

  // BRANCH PRODUCTS, T + 3 AND T + 4
  // Each product is formed as two halves on the 14-bit operand's low seven bits, and the halves
  // are added with the branch sums in the next stage.
  function automatic logic signed [19:0] high_half(logic signed [12:0] left, logic signed [6:0] right_high);
    return left * right_high;
  endfunction

  function automatic logic signed [20:0] low_half(logic signed [12:0] left, logic [6:0] right_low);
    return left * signed'({1'b0, right_low});
  endfunction

  logic [80:0]        branch_operand;
  logic signed [19:0] gauss_high [3];      // k1, k2, k3
  logic signed [20:0] gauss_low [3];
  logic [2:0]         product_exponent;

  assign branch_operand = stage_valid[3] ? operand[0] : operand[1];

  always_ff @(posedge datapath_clock) begin
    if (stage_valid[3]) begin
      product_exponent <= mantissa_exponent;
    end
    for (int product = 0; product < 3; product++) begin
      gauss_high[product] <= high_half(signed'(branch_operand[80-27*product -: 13]), signed'(branch_operand[67-27*product -: 7]));
      gauss_low[product] <= low_half(signed'(branch_operand[80-27*product -: 13]), branch_operand[60-27*product -: 7]);
    end
  end

  function automatic logic signed [27:0] product_value(logic signed [19:0] high, logic signed [20:0] low);
    return (28'(high) <<< 7) + 28'(low);
  endfunction

  logic signed [27:0] k1;
  logic signed [27:0] k2;
  logic signed [27:0] k3;

  assign k1 = product_value(gauss_high[0], gauss_low[0]);
  assign k2 = product_value(gauss_high[1], gauss_low[1]);
  assign k3 = product_value(gauss_high[2], gauss_low[2]);

  // COMBINED TONE, T + 4 AND T + 5
  logic signed [27:0] branch_real;
  logic signed [27:0] branch_imaginary;
  logic signed [27:0] combined_real;
  logic signed [27:0] combined_imaginary;
  logic [2:0]         combined_exponent;

  always_ff @(posedge datapath_clock) begin
    if (stage_valid[4]) begin
      branch_real <= k1 + k3;
      branch_imaginary <= k1 + k2;
    end
    if (stage_valid[5]) begin
      combined_real <= branch_real + k1 + k3;
      combined_imaginary <= branch_imaginary + k1 + k2;
      combined_exponent <= product_exponent;
    end
  end

  // PILOT SUM, T + 6
  logic signed [33:0] scaled_real;
  logic signed [33:0] scaled_imaginary;
  logic signed [36:0] pilot_real;
  logic signed [36:0] pilot_imaginary;
  logic               pilot_term_negative;
  logic signed [36:0] term_real;
  logic signed [36:0] term_imaginary;

  assign scaled_real = 34'(combined_real) <<< combined_exponent;
  assign scaled_imaginary = 34'(combined_imaginary) <<< combined_exponent;
  // Pilots reach this stage every other cycle, so the sign for the next one is registered from
  // accumulate_count a cycle ahead.
  always_ff @(posedge datapath_clock) begin
    pilot_term_negative <= PILOT_BASE_NEGATIVE[accumulate_count] ^ symbol_negative;
  end
  // The sign of B(i) Q(s) is applied as an inversion and a carry into the accumulating adder.
  assign term_real = 37'(scaled_real) ^ {37{pilot_term_negative}};
  assign term_imaginary = 37'(scaled_imaginary) ^ {37{pilot_term_negative}};

  logic signed [36:0] accumulated_real;
  logic signed [36:0] accumulated_imaginary;

  assign accumulated_real = (accumulate_count == 3'd0) ? 37'sd0 : pilot_real;
  assign accumulated_imaginary = (accumulate_count == 3'd0) ? 37'sd0 : pilot_imaginary;

  always_ff @(posedge datapath_clock) begin
    if (stage_valid[6] && stage_pilot[6]) begin
      pilot_real <= accumulated_real + term_real + 37'(pilot_term_negative);
      pilot_imaginary <= accumulated_imaginary + term_imaginary + 37'(pilot_term_negative);
    end
  end

  // NORMALIZATION
  // The shift k leaves the larger part of c' = c >>> k in [-2^12, 2^12), at least 2^11 in size.
  // c' and the data tones' z' share one shifter, which is free in the cycle that forms c'.
  function automatic logic [4:0] normal_shift(logic signed [36:0] real_part, logic signed [36:0] imaginary_part);
    logic [35:0] magnitude;
    logic [5:0]  length;
    magnitude = 36'(real_part ^ {37{real_part[36]}}) | 36'(imaginary_part ^ {37{imaginary_part[36]}});
    length = '0;
    for (int position = 0; position < 36; position++) begin
      if (magnitude[position]) length = 6'(position + 1);
    end
    return (length > 6'd12) ? 5'(length - 6'd12) : 5'd0;
  endfunction

  function automatic logic signed [14:0] normalize(logic signed [36:0] value, logic [4:0] amount);
    logic signed [36:0] shifted;
    shifted = value >>> amount;
    if (shifted > 37'sd16383) return 15'sd16383;
    if (shifted < -37'sd16384) return -15'sd16384;
    return 15'(shifted);
  endfunction

  logic [4:0]         shift;
  logic signed [36:0] shifter_real;
  logic signed [36:0] shifter_imaginary;
  logic signed [14:0] tone_real;
  logic signed [14:0] tone_imaginary;
  logic signed [12:0] normal_real;
  logic signed [12:0] normal_imaginary;

  assign shifter_real = shift_ready ? pilot_real : 37'(scaled_real);
  assign shifter_imaginary = shift_ready ? pilot_imaginary : 37'(scaled_imaginary);

  always_ff @(posedge datapath_clock) begin
    if (sum_ready) begin
      shift <= normal_shift(pilot_real, pilot_imaginary);
    end
    if (stage_valid[6] || shift_ready) begin
      tone_real <= normalize(shifter_real, shift);
      tone_imaginary <= normalize(shifter_imaginary, shift);
    end
  end

  // c' is held in tone_real and tone_imaginary from normal_ready until the data pass starts.
  assign normal_real = tone_real[12:0];
  assign normal_imaginary = tone_imaginary[12:0];

  // WEIGHT MULTIPLIERS, T + 7 AND T + 8
  // Two multipliers give zr wr - zi wi, then zi wr + zr wi. Between the passes they form
  // |c'|^2 and then the weight magnitudes from the reciprocal. Operands are registered ahead of
  // the multipliers, so products appear two cycles after their selection.
  logic signed [15:0] weight_real;
  logic signed [15:0] weight_imaginary;
  logic signed [15:0] weight_imaginary_negative;
  logic [13:0]        numerator_real;
  logic [13:0]        numerator_imaginary;
  logic [14:0]        reciprocal;
  logic signed [14:0] left_a;
  logic signed [15:0] right_a;
  logic signed [14:0] left_b;
  logic signed [15:0] right_b;

  // The operands are picked by a one-hot AND-OR from registered selects, which keeps the
  // selection to two gate levels ahead of the Booth array. c' sits in tone_real and
  // tone_imaginary during the square step.
  logic select_square;
  logic select_weight;
  logic select_real;
  logic select_imaginary;

  assign select_square = normal_ready;
  assign select_weight = divider_finished;
  assign select_real = stage_valid[7];
  assign select_imaginary = stage_valid[8];

  assign left_a = ({15{select_square || select_real}} & tone_real)
                | ({15{select_weight}} & signed'({1'b0, numerator_real}))
                | ({15{select_imaginary}} & tone_imaginary);
  assign right_a = ({16{select_square}} & 16'(tone_real))
                 | ({16{select_weight}} & signed'({1'b0, reciprocal}))
                 | ({16{select_real || select_imaginary}} & weight_real);
  assign left_b = ({15{select_square || select_real}} & tone_imaginary)
                | ({15{select_weight}} & signed'({1'b0, numerator_imaginary}))
                | ({15{select_imaginary}} & tone_real);
  assign right_b = ({16{select_square}} & 16'(tone_imaginary))
                 | ({16{select_weight}} & signed'({1'b0, reciprocal}))
                 | ({16{select_real}} & weight_imaginary_negative)
                 | ({16{select_imaginary}} & weight_imaginary);

  logic signed [14:0] operand_left_a;
  logic signed [15:0] operand_right_a;
  logic signed [14:0] operand_left_b;
  logic signed [15:0] operand_right_b;
  // Each product is formed as two halves on the right operand's low byte and completed in
  // the stage that uses it.
  function automatic logic signed [22:0] weight_high_half(logic signed [14:0] left, logic signed [7:0] right_high);
    return left * right_high;
  endfunction

  function automatic logic signed [23:0] weight_low_half(logic signed [14:0] left, logic [7:0] right_low);
    return left * signed'({1'b0, right_low});
  endfunction

  logic signed [22:0] weight_high_a;
  logic signed [23:0] weight_low_a;
  logic signed [22:0] weight_high_b;
  logic signed [23:0] weight_low_b;
  logic signed [30:0] weight_product_a;
  logic signed [30:0] weight_product_b;

  always_ff @(posedge datapath_clock) begin
    operand_left_a <= left_a;
    operand_right_a <= right_a;
    operand_left_b <= left_b;
    operand_right_b <= right_b;
    weight_high_a <= weight_high_half(operand_left_a, operand_right_a[15:8]);
    weight_low_a <= weight_low_half(operand_left_a, operand_right_a[7:0]);
    weight_high_b <= weight_high_half(operand_left_b, operand_right_b[15:8]);
    weight_low_b <= weight_low_half(operand_left_b, operand_right_b[7:0]);
  end

  assign weight_product_a = (31'(weight_high_a) <<< 8) + 31'(weight_low_a);
  assign weight_product_b = (31'(weight_high_b) <<< 8) + 31'(weight_low_b);

  // PILOT POWER
  logic signed [31:0] product_sum;
  logic [25:0]        power;

  assign product_sum = 32'(weight_product_a) + 32'(weight_product_b) + {14'd0, !square_ready, 17'd0};

  always_ff @(posedge datapath_clock) begin
    if (square_ready) begin
      power <= 26'(product_sum);
    end
  end

  // RECIPROCAL
  // r = floor(2^37 / |c'|^2) by restoring division, 15 quotient bits after an overflow check,
  // saturated at 32767. The weight is then w = conj(c') 192 2^18 / |c'|^2, each part taken as
  // floor(3 |c'| r / 2^13), saturated at 32767 and given the sign of conj(c').
  function automatic logic [13:0] weight_numerator(logic signed [12:0] part);
    logic [12:0] magnitude;
    magnitude = part[12] ? 13'(-part) : 13'(part);
    return {1'b0, magnitude} + {magnitude, 1'b0};
  endfunction

  // The remainder stays below the divisor, so it keeps to 26 bits.
  function automatic logic [40:0] divide_step(logic [25:0] remainder, logic [13:0] quotient, logic [25:0] divisor);
    logic [26:0] trial;
    logic [26:0] difference;
    trial = {remainder, 1'b0};
    difference = trial - {1'b0, divisor};
    if (!difference[26]) return {difference[25:0], quotient, 1'b1};
    return {trial[25:0], quotient, 1'b0};
  endfunction

  logic [25:0] remainder;
  logic        overflow;
  logic        negative_real;
  logic        negative_imaginary;
  logic        power_zero;

  always_ff @(posedge datapath_clock) begin
    if (power_ready) begin
      remainder <= 26'd4194304;
      overflow <= power <= 26'd4194304;
      reciprocal <= '0;
      numerator_real <= weight_numerator(normal_real);
      numerator_imaginary <= weight_numerator(normal_imaginary);
      negative_real <= normal_real[12];
      negative_imaginary <= normal_imaginary[12];
      power_zero <= power == '0;
    end else if (divider_running) begin
      {remainder, reciprocal} <= divide_step(remainder, reciprocal[13:0], power);
    end else if (divider_finished && overflow) begin
      reciprocal <= 15'h7FFF;
    end
  end

  function automatic logic signed [15:0] signed_weight(logic [17:0] product_high, logic negative);
    logic [14:0] magnitude;
    magnitude = (product_high > 18'd32767) ? 15'h7FFF : product_high[14:0];
    return negative ? -16'(magnitude) : 16'(magnitude);
  endfunction

  always_ff @(posedge datapath_clock) begin
    if (weight_load) begin
      if (power_zero) begin
        weight_real <= '0;
        weight_imaginary <= '0;
        weight_imaginary_negative <= '0;
      end else begin
        weight_real <= signed_weight(weight_product_a[30:13], negative_real);
        weight_imaginary <= signed_weight(weight_product_b[30:13], !negative_imaginary);
        weight_imaginary_negative <= signed_weight(weight_product_b[30:13], negative_imaginary);
      end
    end
  end

  // SOFT VALUE, T + 9 AND T + 10
  // Rounded half up at bit 18 by the constant in product_sum, then saturated to -127..127.
  logic signed [13:0] soft_rounded;
  logic [7:0]         soft_saturated;

  assign soft_rounded = 14'(product_sum >>> 18);
  assign soft_saturated = (soft_rounded > 14'sd127) ? 8'sd127 :
                          (soft_rounded < -14'sd127) ? -8'sd127 : 8'(soft_rounded);

  logic [7:0] soft_real_held;

  always_ff @(posedge datapath_clock) begin
    if (stage_valid[9]) begin
      soft_real_held <= soft_saturated;
    end
    if (stage_valid[10]) begin
      soft_i <= soft_real_held;
      soft_q <= soft_saturated;
    end
  end

  // CORDIC
  // Vectoring on c' scaled by 2^8, so that the truncation of 16 steps stays far below the
  // resolution of c'. A left-half vector is first turned by half a turn.
  function automatic logic [23:0] arctangent(logic [3:0] step);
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

  logic signed [23:0] cordic_x;
  logic signed [23:0] cordic_y;
  logic [23:0]        cordic_angle;
  logic               cordic_zero;

  // A zero c' reports phi = 0, so that a symbol without signal leaves the loop alone.

  always_ff @(posedge datapath_clock) begin
    if (normal_ready) begin
      cordic_zero <= normal_real == '0 && normal_imaginary == '0;
      if (normal_real[12]) begin
        cordic_x <= -(24'(normal_real) <<< 8);
        cordic_y <= -(24'(normal_imaginary) <<< 8);
        cordic_angle <= 24'h800000;
      end else begin
        cordic_x <= 24'(normal_real) <<< 8;
        cordic_y <= 24'(normal_imaginary) <<< 8;
        cordic_angle <= '0;
      end
    end else if (cordic_running && !cordic_zero) begin
      if (!cordic_y[23]) begin
        cordic_x <= cordic_x + (cordic_y >>> cordic_count);
        cordic_y <= cordic_y - (cordic_x >>> cordic_count);
        cordic_angle <= cordic_angle + arctangent(cordic_count);
      end else begin
        cordic_x <= cordic_x - (cordic_y >>> cordic_count);
        cordic_y <= cordic_y + (cordic_x >>> cordic_count);
        cordic_angle <= cordic_angle - arctangent(cordic_count);
      end
    end
  end

  assign track_phase = cordic_angle;
  assign track_channel = job_channel;

  // LINK QUALITY TAPS
  // Registers of the pilot sum and the pilot power, and the datapath clock, for geode_lqi.
  assign lqi_clock = datapath_clock;
  assign lqi_combined_real = combined_real;
  assign lqi_combined_imaginary = combined_imaginary;
  assign lqi_combined_exponent = combined_exponent;
  assign lqi_pilot_term_negative = pilot_term_negative;
  assign lqi_stage_valid = stage_valid[6];
  assign lqi_stage_pilot = stage_pilot[6];
  assign lqi_accumulate_count = accumulate_count;
  assign lqi_power = power;
  assign lqi_power_ready = power_ready;
  assign lqi_shift = shift;

endmodule
