// Per-channel numerically controlled oscillator and the derotation of both branches.
module geode_derot (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        scan_enable,
  input  logic        detect_valid,
  input  logic [1:0]  detect_channel,
  input  logic [23:0] detect_ltf_start,
  input  logic [20:0] detect_increment,
  input  logic        job_start,
  input  logic [1:0]  job_channel,
  input  logic [23:0] job_window,
  output logic        phase_ready,
  input  logic        rotate_valid_in,
  input  logic [6:0]  rotate_offset,
  input  logic [63:0] rotate_data_in,
  output logic        rotate_valid_out,
  output logic [63:0] rotate_data_out,
  input  logic        track_valid,
  input  logic [1:0]  track_channel,
  input  logic [23:0] track_phase,
  input  logic [3:0]  integral_shift,
  input  logic [3:0]  proportional_shift
);

  localparam int ITERATIONS = 14;
  localparam int LATENCY = ITERATIONS + 4;

  // round(atan(2^-i) 2^24 / (2 pi)), in phase units of 2^24 to the turn
  function automatic int angle(int i);
    case (i)
      0: return 2097152;
      1: return 1238021;
      2: return 654136;
      3: return 332050;
      4: return 166669;
      5: return 83416;
      6: return 41718;
      7: return 20860;
      8: return 10430;
      9: return 5215;
      10: return 2608;
      11: return 1304;
      12: return 652;
      default: return 326;
    endcase
  endfunction

  // Bits that hold the residual angle before iteration i, from |z(i+1)| <= max(|z(i)| - a(i), a(i)).
  function automatic int residual_width(int i);
    int bound;
    bound = 1 << 21;
    for (int k = 0; k < i; k++) begin
      bound = (bound - angle(k) > angle(k)) ? bound - angle(k) : angle(k);
    end
    return $clog2(bound + 1) + 1;
  endfunction

  // CLOCK GATES
  logic job_busy;
  logic state_clock;
  logic rotation_clock;
  logic [LATENCY:1] valid_pipe;

  logic track_pending;

  geode_clock_gate state_gate (
    .clock(clock),
    .enable(detect_valid || track_valid || track_pending || job_start || job_busy),
    .test_enable(scan_enable),
    .gated_clock(state_clock)
  );

  geode_clock_gate rotation_gate (
    .clock(clock),
    .enable(rotate_valid_in || (|valid_pipe[LATENCY-1:1])),
    .test_enable(scan_enable),
    .gated_clock(rotation_clock)
  );

  // CHANNEL STATE
  logic [23:0] phase_reference [4];
  logic [23:0] index_reference [4];
  logic signed [20:0] increment [4];

  // JOB PHASE
  // phase_W = phase_reference + increment * (W - index_reference), two multiplier bits a cycle.
  logic [1:0]  job_channel_held;
  logic [23:0] job_window_held;
  logic [23:0] span;
  logic [23:0] multiplicand;
  logic [23:0] product;
  logic        job_cancel;
  logic        job_finish;
  logic [23:0] job_phase;
  logic signed [20:0] job_increment;

  assign job_finish = job_busy && (span == 24'd0);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      job_busy <= 1'b0;
      job_cancel <= 1'b0;
      phase_ready <= 1'b0;
    end else begin
      phase_ready <= job_finish;
      if (job_start && !job_busy) begin
        job_busy <= 1'b1;
        job_cancel <= detect_valid && (detect_channel == job_channel);
      end else if (job_finish) begin
        job_busy <= 1'b0;
      end else if (job_busy && detect_valid && (detect_channel == job_channel_held)) begin
        job_cancel <= 1'b1;
      end
    end
  end

  always_ff @(posedge state_clock) begin
    if (job_start && !job_busy) begin
      job_channel_held <= job_channel;
      job_window_held <= job_window;
      span <= job_window - index_reference[job_channel];
      multiplicand <= 24'(increment[job_channel]);
      job_increment <= increment[job_channel];
      product <= '0;
    end else if (job_busy && !job_finish) begin
      product <= product + (span[0] ? multiplicand : 24'd0) + (span[1] ? multiplicand << 1 : 24'd0);
      multiplicand <= multiplicand << 2;
      span <= span >> 2;
    end
  end

  // TRACK INPUT
  // A track update is registered first and applied in the next cycle.
  logic [1:0]  track_channel_held;
  logic signed [23:0] track_proportional;
  logic signed [23:0] track_integral;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      track_pending <= 1'b0;
    end else begin
      track_pending <= track_valid;
    end
  end

  // A positive phase error means the symbol is ahead, so the loop subtracts it.
  logic signed [24:0] track_negated;

  assign track_negated = -25'(signed'(track_phase));

  always_ff @(posedge state_clock) begin
    if (track_valid) begin
      track_channel_held <= track_channel;
      track_proportional <= 24'(track_negated >>> proportional_shift);
      track_integral <= 24'(track_negated >>> integral_shift);
    end
  end

  // REFERENCE UPDATE
  logic signed [24:0] increment_sum;
  logic signed [20:0] increment_tracked;
  logic [23:0] phase_window;
  logic [23:0] phase_window_tracked;
  logic [23:0] phase_tracked;
  logic        track_meets_job;
  logic        job_write;

  assign increment_sum = 25'(increment[track_channel_held]) + 25'(track_integral);
  assign increment_tracked = (increment_sum > 25'sd1048575) ? 21'sd1048575 :
                             (increment_sum < -25'sd1048576) ? -21'sd1048576 : increment_sum[20:0];
  assign track_meets_job = track_pending && (track_channel_held == job_channel_held);
  assign phase_window = phase_reference[job_channel_held] + product;
  assign phase_window_tracked = phase_reference[job_channel_held] + product +
                                (track_meets_job ? track_proportional : 24'd0);
  assign phase_tracked = phase_reference[track_channel_held] + track_proportional;
  assign job_write = job_finish && !job_cancel;

  for (genvar c = 0; c < 4; c++) begin : channel
    logic detect_here;
    logic job_here;
    logic track_here;

    assign detect_here = detect_valid && (detect_channel == 2'(c));
    assign job_here = job_write && (job_channel_held == 2'(c));
    assign track_here = track_pending && (track_channel_held == 2'(c));

    // A detection overrides a job write-back and a track update of its channel in the same cycle.
    always_ff @(posedge state_clock) begin
      if (detect_here) begin
        phase_reference[c] <= '0;
        index_reference[c] <= detect_ltf_start;
        increment[c] <= signed'(detect_increment);
      end else begin
        if (job_here) begin
          phase_reference[c] <= phase_window_tracked;
          index_reference[c] <= job_window_held;
        end else if (track_here) begin
          phase_reference[c] <= phase_tracked;
        end
        if (track_here) begin
          increment[c] <= increment_tracked;
        end
      end
    end
  end

  always_ff @(posedge state_clock) begin
    if (job_finish) begin
      job_phase <= phase_window;
    end
  end

  // ROTATION ANGLE
  // A sample's data arrives two cycles after its offset, when its angle is ready.
  logic [23:0] theta_low;
  logic [23:0] theta_high;
  logic [23:0] theta;

  // increment * offset modulo 2^24, as a sum of shifted increments
  function automatic logic [23:0] scaled_increment(logic signed [20:0] step, logic [3:0] count);
    logic [23:0] total;
    total = '0;
    for (int b = 0; b < 4; b++) begin
      total = total + (count[b] ? 24'(step) << b : 24'd0);
    end
    return total;
  endfunction

  always_ff @(posedge rotation_clock) begin
    theta_low <= job_phase + scaled_increment(job_increment, rotate_offset[3:0]);
    theta_high <= scaled_increment(job_increment, {1'b0, rotate_offset[6:4]}) << 4;
    theta <= theta_low + theta_high;
  end

  // RESIDUAL ANGLE
  // The quarter turn rounds theta to the nearest multiple of 2^22, so the residual angle is
  // theta[21:0] read as a signed number. Stage k turns by +-atan(2^-k) after the sign of its
  // residual, which it updates for the next stage.
  logic [1:0]  quadrant;
  logic [13:0] direction_bus;

  assign quadrant = theta[23:22] + 2'(theta[21]);

  for (genvar k = 0; k < ITERATIONS; k++) begin : residual_stage
    localparam int WIDTH = residual_width(k);

    logic signed [WIDTH-1:0] residual;

    if (k == 0) begin : from_angle
      always_ff @(posedge rotation_clock) begin
        residual <= WIDTH'(signed'(theta[21:0]));
      end
    end else begin : from_previous
      localparam int PREVIOUS_WIDTH = residual_width(k - 1);

      logic signed [PREVIOUS_WIDTH-1:0] previous;

      assign previous = residual_stage[k-1].residual;

      always_ff @(posedge rotation_clock) begin
        residual <= WIDTH'(previous[PREVIOUS_WIDTH-1] ? previous + PREVIOUS_WIDTH'(angle(k - 1))
                                                      : previous - PREVIOUS_WIDTH'(angle(k - 1)));
      end
    end

    assign direction_bus[k] = !residual[WIDTH-1];
  end

  // BRANCH ROTATORS
  geode_derot_cordic branch0 (
    .clock(rotation_clock),
    .quadrant(quadrant),
    .data_in(rotate_data_in[31:0]),
    .direction(direction_bus),
    .data_out(rotate_data_out[31:0])
  );

  geode_derot_cordic branch1 (
    .clock(rotation_clock),
    .quadrant(quadrant),
    .data_in(rotate_data_in[63:32]),
    .direction(direction_bus),
    .data_out(rotate_data_out[63:32])
  );

  // VALID PIPELINE
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[LATENCY-1:1], rotate_valid_in};
    end
  end

  assign rotate_valid_out = valid_pipe[LATENCY];

  // ASSERTIONS
  assert property (@(posedge clock) disable iff (!reset_n) !(job_start && job_busy))
    else $error("job_start while the phase computation runs");

  assert property (@(posedge clock) disable iff (!reset_n) !(rotate_valid_in && job_busy))
    else $error("rotation requested before phase_ready");

endmodule
