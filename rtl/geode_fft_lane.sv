// One lane of the FFT: gathers a group, then emits its butterfly outputs rounded to 16 bits.
module geode_fft_lane (
  input  logic        clock,
  input  logic        shift,        // value_in joins the group being gathered
  input  logic        hold,         // value_in completes the group
  input  logic        radix_two,    // with hold, the group has two elements
  input  logic [35:0] value_in,     // {q, i}, 18 bits each
  input  logic [1:0]  emit_index,   // output index m (2 m for radix two), in an emission cycle
  output logic [31:0] value_out     // {q, i}, two cycles after the emission
);

  // GATHER
  logic signed [17:0] gathered_i [3];
  logic signed [17:0] gathered_q [3];
  logic signed [17:0] held_i [4];
  logic signed [17:0] held_q [4];
  logic signed [17:0] in_i;
  logic signed [17:0] in_q;

  assign in_i = signed'(value_in[17:0]);
  assign in_q = signed'(value_in[35:18]);

  always_ff @(posedge clock) begin
    if (hold) begin
      if (radix_two) begin
        held_i[0] <= gathered_i[0];
        held_q[0] <= gathered_q[0];
        held_i[1] <= in_i;
        held_q[1] <= in_q;
        held_i[2] <= '0;
        held_q[2] <= '0;
        held_i[3] <= '0;
        held_q[3] <= '0;
      end else begin
        held_i[0] <= gathered_i[2];
        held_q[0] <= gathered_q[2];
        held_i[1] <= gathered_i[1];
        held_q[1] <= gathered_q[1];
        held_i[2] <= gathered_i[0];
        held_q[2] <= gathered_q[0];
        held_i[3] <= in_i;
        held_q[3] <= in_q;
      end
    end else if (shift) begin
      gathered_i[2] <= gathered_i[1];
      gathered_q[2] <= gathered_q[1];
      gathered_i[1] <= gathered_i[0];
      gathered_q[1] <= gathered_q[0];
      gathered_i[0] <= in_i;
      gathered_q[0] <= in_q;
    end
  end

  // PAIR SUMS
  // Y(m) = (x0 + (-1)^m x2) + (-j)^m (x1 + (-1)^m x3), with the rounding constant added to the first pair.
  logic signed [18:0] even_i;
  logic signed [18:0] even_q;
  logic signed [18:0] odd_i;
  logic signed [18:0] odd_q;
  logic [1:0] index;

  always_ff @(posedge clock) begin
    if (emit_index[0]) begin
      even_i <= 19'(held_i[0]) - 19'(held_i[2]) + 19'sd2;
      even_q <= 19'(held_q[0]) - 19'(held_q[2]) + 19'sd2;
      odd_i <= 19'(held_i[1]) - 19'(held_i[3]);
      odd_q <= 19'(held_q[1]) - 19'(held_q[3]);
    end else begin
      even_i <= 19'(held_i[0]) + 19'(held_i[2]) + 19'sd2;
      even_q <= 19'(held_q[0]) + 19'(held_q[2]) + 19'sd2;
      odd_i <= 19'(held_i[1]) + 19'(held_i[3]);
      odd_q <= 19'(held_q[1]) + 19'(held_q[3]);
    end
    index <= emit_index;
  end

  // ROTATE, ADD, ROUND
  function automatic logic [15:0] saturate(logic signed [19:0] value);
    logic signed [17:0] shifted;
    shifted = 18'(value >>> 2);
    if (shifted > 18'sd32767) begin
      return 16'h7FFF;
    end
    if (shifted < -18'sd32768) begin
      return 16'h8000;
    end
    return shifted[15:0];
  endfunction

  logic signed [18:0] term_i;
  logic signed [18:0] term_q;
  logic signed [19:0] sum_i;
  logic signed [19:0] sum_q;

  assign term_i = index[0] ? odd_q : odd_i;
  assign term_q = index[0] ? odd_i : odd_q;
  assign sum_i = index[1] ? 20'(even_i) - 20'(term_i) : 20'(even_i) + 20'(term_i);
  assign sum_q = (index[1] ^ index[0]) ? 20'(even_q) - 20'(term_q) : 20'(even_q) + 20'(term_q);

  always_ff @(posedge clock) begin
    value_out <= {saturate(sum_q), saturate(sum_i)};
  end

endmodule
