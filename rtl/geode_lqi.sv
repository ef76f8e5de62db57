// Link quality indicator from the combined PHR pilots, one value per channel and frame.
module geode_lqi (
  input  logic               clock,                 // free core clock, assertions only
  input  logic               pilot_clock,
  input  logic               register_clock,
  input  logic               reset_n,

  input  logic signed [27:0] combined_real,
  input  logic signed [27:0] combined_imaginary,
  input  logic [2:0]         combined_exponent,
  input  logic               pilot_term_negative,
  input  logic               sum_stage_valid,
  input  logic               sum_stage_pilot,
  input  logic [2:0]         accumulate_count,
  input  logic [25:0]        power,
  input  logic               power_ready,
  input  logic [4:0]         shift,

  input  logic [1:0]         job_channel,
  input  logic [10:0]        job_symbol,
  input  logic               event_frame_done,
  input  logic [1:0]         frame_done_channel,

  input  logic               request_sync,
  input  logic               acknowledge,
  input  logic               request_write,
  input  logic [7:0]         request_address,
  output logic [7:0]         link_quality_read
);

  // CONSTANTS
  localparam int DROP = 8;
  localparam int OFFSET = 400;
  localparam int SCALE = 0;

  localparam int TERM_BITS = 34 - DROP;
  localparam int NOISE_BITS = TERM_BITS + 4;
  localparam logic [4:0] NOISE_TOP = 5'(NOISE_BITS - 1);
  localparam logic [4:0] POWER_TOP = 5'd25;
  localparam logic [10:0] PHR_SYMBOLS = 11'd3;
  localparam logic [7:0] ADDRESS_LINK_QUALITY = 8'h14;

  // Each imaginary part carries a tag down the noise pipeline. N restarts at the first pilot, whose
  // difference has no predecessor, and is complete after the last.
  localparam logic [1:0] TAG_NONE = 2'd0;
  localparam logic [1:0] TAG_MIDDLE = 2'd1;
  localparam logic [1:0] TAG_FIRST = 2'd2;
  localparam logic [1:0] TAG_LAST = 2'd3;

  typedef enum logic [1:0] {
    STEP_IDLE,
    STEP_NOISE,
    STEP_POWER,
    STEP_ACCUMULATE
  } step_t;

  // PILOT CLOCK GROUP
  // Every register up to acc is clocked by pilot_clock, from u_comb.datapath_gate, which is open from
  // comb_start to comb_done. A symbol's work runs from its first pilot in cycle 8 of the job to its
  // acc write in cycle 85 at the latest, well ahead of comb_done in cycle 242, so the gate is open
  // whenever one of these registers has to load.

  // PILOT PARTS
  // A pilot stays in combined_real and combined_imaginary for two cycles, with its sign, so the real
  // part is taken in the cycle of sum_stage_pilot and the imaginary part in the next.
  logic                        pilot_now;
  logic                        first_pilot;
  logic [1:0]                  capture_tag;
  logic signed [27:0]          part;
  logic signed [TERM_BITS-1:0] part_truncated;
  logic signed [TERM_BITS-1:0] part_term;
  logic signed [TERM_BITS-1:0] term;
  logic [1:0]                  term_tag;

  assign pilot_now = sum_stage_valid && sum_stage_pilot;
  assign first_pilot = pilot_now && (accumulate_count == 3'd0);
  assign part = (capture_tag != TAG_NONE) ? combined_imaginary : combined_real;
  assign part_truncated = TERM_BITS'((34'(part) <<< combined_exponent) >>> DROP);
  assign part_term = part_truncated ^ {TERM_BITS{pilot_term_negative}};

  always_ff @(posedge pilot_clock) begin
    if (!pilot_now) capture_tag <= TAG_NONE;
    else if (accumulate_count == 3'd0) capture_tag <= TAG_FIRST;
    else if (accumulate_count == 3'd7) capture_tag <= TAG_LAST;
    else capture_tag <= TAG_MIDDLE;
    term <= part_term;
    term_tag <= capture_tag;
  end

  // DIFFERENCE
  // The parts arrive without a gap in the pilot pass, real and imaginary in turn, so the same part of
  // the previous pilot is two terms back.
  // d takes two cycles, so that no borrow chain spans its 27 bits. The low bits and their borrow are
  // registered with the term, against term_other_part, which holds the same part of the previous pilot
  // in that cycle. The high bits follow in the next cycle.
  localparam int DIFFERENCE_LOW_BITS = 11;
  localparam int DIFFERENCE_HIGH_BITS = TERM_BITS + 1 - DIFFERENCE_LOW_BITS;

  logic signed [TERM_BITS-1:0]                   term_other_part;
  logic signed [TERM_BITS-1:DIFFERENCE_LOW_BITS] term_previous_pilot;   // high bits only
  logic [DIFFERENCE_LOW_BITS-1:0]                difference_low;
  logic                                          difference_borrow;
  logic signed [DIFFERENCE_HIGH_BITS-1:0]        difference_high;
  logic signed [TERM_BITS:0]                     difference;
  logic [1:0]                                    difference_tag;

  assign difference_high = DIFFERENCE_HIGH_BITS'(term >>> DIFFERENCE_LOW_BITS) -
                           DIFFERENCE_HIGH_BITS'(term_previous_pilot) -
                           DIFFERENCE_HIGH_BITS'(difference_borrow);

  always_ff @(posedge pilot_clock) begin
    {difference_borrow, difference_low} <= {1'b0, part_term[DIFFERENCE_LOW_BITS-1:0]} -
                                           {1'b0, term_other_part[DIFFERENCE_LOW_BITS-1:0]};
    term_other_part <= term;
    term_previous_pilot <= term_other_part[TERM_BITS-1:DIFFERENCE_LOW_BITS];
    difference <= {difference_high, difference_low};
    difference_tag <= term_tag;
  end

  // MAGNITUDES
  // larger holds the real part's magnitude until the imaginary part is compared with it.
  logic [TERM_BITS-1:0] magnitude;
  logic                 real_larger;
  logic [TERM_BITS-1:0] larger;
  logic [TERM_BITS-1:0] smaller;
  logic [1:0]           magnitude_tag;
  logic [1:0]           noise_tag;

  assign magnitude = difference[TERM_BITS-1:0] ^ {TERM_BITS{difference[TERM_BITS]}};
  assign real_larger = larger >= magnitude;

  always_ff @(posedge pilot_clock) begin
    if ((difference_tag == TAG_NONE) || !real_larger) larger <= magnitude;
    if (difference_tag != TAG_NONE) smaller <= real_larger ? magnitude : larger;
    magnitude_tag <= difference_tag;
    noise_tag <= magnitude_tag;
  end

  // NOISE SUM
  // N + m goes into noise in two cycles, so that no carry chain spans N. The low bits of N with their
  // carry, and the high part of m, are registered while larger still holds the pilot's maximum. The
  // high bits of N take both in the next cycle.
  localparam int NOISE_LOW_BITS = 12;
  localparam int NOISE_HIGH_BITS = NOISE_BITS - NOISE_LOW_BITS;
  localparam int MAGNITUDE_HIGH_BITS = TERM_BITS + 1 - NOISE_LOW_BITS;

  logic [NOISE_LOW_BITS+1:0]      noise_low_sum;
  logic [1:0]                     noise_carry;
  logic [MAGNITUDE_HIGH_BITS-1:0] magnitude_high;   // m >> 12
  logic [NOISE_HIGH_BITS-1:0]     noise_high_sum;
  logic [NOISE_BITS-1:0]          noise;

  assign noise_low_sum = (NOISE_LOW_BITS+2)'(noise[NOISE_LOW_BITS-1:0]) +
                         (NOISE_LOW_BITS+2)'(larger[NOISE_LOW_BITS-1:0]) +
                         (NOISE_LOW_BITS+2)'(smaller[NOISE_LOW_BITS+1:2]) +
                         (NOISE_LOW_BITS+2)'(smaller[NOISE_LOW_BITS+2:3]);
  assign noise_high_sum = noise[NOISE_BITS-1:NOISE_LOW_BITS] + NOISE_HIGH_BITS'(magnitude_high) +
                          NOISE_HIGH_BITS'(noise_carry);

  always_ff @(posedge pilot_clock) begin
    noise_carry <= noise_low_sum[NOISE_LOW_BITS+1:NOISE_LOW_BITS];
    magnitude_high <= MAGNITUDE_HIGH_BITS'(larger >> NOISE_LOW_BITS) +
                      MAGNITUDE_HIGH_BITS'(smaller >> (NOISE_LOW_BITS + 2)) +
                      MAGNITUDE_HIGH_BITS'(smaller >> (NOISE_LOW_BITS + 3));
  end

  // SYMBOL STEP
  // N is summed in noise and then normalized there, one shift a cycle, and P follows in the same
  // register. The count starts at the top bit and ends at e. The first pilot of a symbol returns the
  // step to idle, so that a step left over from a reset or a random start never meets the next N.
  step_t                 step;
  logic [4:0]            exponent_count;
  logic                  normal;
  logic [7:0]            logarithm;
  logic [7:0]            noise_logarithm;
  logic signed [10:0]    level;
  logic [1:0]            symbol_channel;
  logic                  symbol_first;
  logic                  symbol_header;

  assign normal = noise[NOISE_BITS-1] || (exponent_count == 5'd0);
  assign logarithm = {exponent_count, noise[NOISE_BITS-2 -: 3]};

  always_ff @(posedge pilot_clock) begin
    if (magnitude_tag == TAG_FIRST) begin
      noise <= '0;
    end else if (magnitude_tag != TAG_NONE) begin
      noise[NOISE_LOW_BITS-1:0] <= noise_low_sum[NOISE_LOW_BITS-1:0];
    end else if ((noise_tag != TAG_NONE) && (noise_tag != TAG_FIRST)) begin
      noise[NOISE_BITS-1:NOISE_LOW_BITS] <= noise_high_sum;
    end else if ((step == STEP_NOISE) && normal) begin
      noise <= {power, (NOISE_BITS-26)'(0)};
    end else if (((step == STEP_NOISE) || (step == STEP_POWER)) && !normal) begin
      noise <= noise << 1;
    end

    if (first_pilot) begin
      step <= STEP_IDLE;
    end else if (power_ready) begin
      step <= STEP_NOISE;
      exponent_count <= NOISE_TOP;
      symbol_channel <= job_channel;
      symbol_first <= job_symbol == 11'd0;
      symbol_header <= job_symbol < PHR_SYMBOLS;
    end else begin
      case (step)
        STEP_NOISE: begin
          if (normal) begin
            noise_logarithm <= logarithm;
            exponent_count <= POWER_TOP;
            step <= STEP_POWER;
          end else begin
            exponent_count <= exponent_count - 5'd1;
          end
        end
        STEP_POWER: begin
          if (normal) begin
            level <= 11'(logarithm) + 11'({shift, 4'd0}) - 11'({noise_logarithm, 1'b0});
            step <= STEP_ACCUMULATE;
          end else begin
            exponent_count <= exponent_count - 5'd1;
          end
        end
        STEP_ACCUMULATE: begin
          step <= STEP_IDLE;
        end
        default: begin
        end
      endcase
    end
  end

  // CHANNEL SUMS
  logic signed [12:0] accumulated [4];
  logic signed [12:0] accumulated_base;
  logic               accumulate_write;

  assign accumulated_base = symbol_first ? 13'sd0 : accumulated[symbol_channel];
  assign accumulate_write = (step == STEP_ACCUMULATE) && symbol_header;

  always_ff @(posedge pilot_clock) begin
    if (accumulate_write) accumulated[symbol_channel] <= accumulated_base + 13'(level);
  end

  // REGISTER CLOCK GROUP
  // LINK_QUALITY is clocked by register_clock, from u_regs.counter_gate. It loads only when
  // event_frame_done is high, which is one of that gate's enable terms, and rst_n clears it.
  logic signed [14:0] quality_offset;
  logic signed [14:0] quality_scaled;
  logic [7:0]         quality;
  logic [7:0]         link_quality [4];

  assign quality_offset = 15'(accumulated[frame_done_channel]) - 15'(OFFSET);
  assign quality_scaled = quality_offset >>> SCALE;
  assign quality = (quality_scaled < 15'sd0) ? 8'd0 :
                   (quality_scaled > 15'sd255) ? 8'd255 : quality_scaled[7:0];

  always_ff @(posedge register_clock or negedge reset_n) begin
    if (!reset_n) begin
      for (int c = 0; c < 4; c++) begin
        link_quality[c] <= 8'd0;
      end
    end else if (event_frame_done) begin
      link_quality[frame_done_channel] <= quality;
    end
  end

  // READ
  // Only a core read access of 0x14 to 0x17 puts a byte on link_quality_read, so that the OR into
  // the read word leaves every other address as it was.
  logic read_hit;

  assign read_hit = request_sync && !acknowledge && !request_write &&
                    (request_address[7:2] == ADDRESS_LINK_QUALITY[7:2]);
  assign link_quality_read = read_hit ? link_quality[request_address[1:0]] : 8'd0;

  // ASSERTIONS
  // noise_complete and step_started serve the assertions only, and synthesis removes them, with bit 1 of
  // noise_tag, which only noise_complete reads.
  // step_started is on the free clock, so that a reset from time zero clears it. A step that a reset
  // stopped is then not started, since it waits for the next job's first pilot.
  logic noise_complete;
  logic step_started;

  always_ff @(posedge pilot_clock) begin
    if (noise_tag == TAG_FIRST) noise_complete <= 1'b0;
    else if (noise_tag == TAG_LAST) noise_complete <= 1'b1;
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) step_started <= 1'b0;
    else if (power_ready) step_started <= 1'b1;
    else if (first_pilot || (step == STEP_ACCUMULATE)) step_started <= 1'b0;
  end

  // The pilots of a symbol come in index order, two cycles apart, and each one holds with its sign
  // through the next cycle.
  assert property (@(posedge clock) disable iff (!reset_n)
    pilot_now && (accumulate_count != 3'd0) |-> $past(pilot_now, 2) && ($past(accumulate_count, 2) == accumulate_count - 3'd1));
  assert property (@(posedge clock) disable iff (!reset_n)
    pilot_now |=> !pilot_now && $stable(combined_real) && $stable(combined_imaginary) &&
                  $stable(combined_exponent) && $stable(pilot_term_negative));

  // power_ready comes after the last pilot's term has reached N, with nothing left in flight.
  assert property (@(posedge clock) disable iff (!reset_n)
    power_ready |-> noise_complete && !pilot_now && (capture_tag == TAG_NONE) && (term_tag == TAG_NONE) &&
                    (difference_tag == TAG_NONE) && (magnitude_tag == TAG_NONE) && (noise_tag == TAG_NONE));

  // P and k hold until the step has taken them, and the step moves on in every cycle, so that it ends
  // while comb's gate is still open.
  assert property (@(posedge clock) disable iff (!reset_n)
    ((step == STEP_NOISE) || (step == STEP_POWER)) && !power_ready |-> $stable(power) && $stable(shift));
  assert property (@(posedge clock) disable iff (!reset_n)
    step_started && (step != STEP_IDLE) |=> (step != $past(step)) || (exponent_count != $past(exponent_count)));

  // frame_done_channel still holds the frame's channel in the cycle of event_frame_done, and no PHR
  // symbol of that channel is being added then.
  assert property (@(posedge clock) disable iff (!reset_n)
    event_frame_done |-> $stable(frame_done_channel));
  assert property (@(posedge clock) disable iff (!reset_n)
    event_frame_done && accumulate_write |-> symbol_channel != frame_done_channel);

endmodule
