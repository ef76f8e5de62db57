// Complex multiplier of the FFT: a bank word times a Booth-coded twiddle, rounded to 18-bit parts.
module geode_fft_multiplier (
  input  logic        clock,
  input  logic [31:0] value_in,                 // {q, i}
  input  logic [23:0] code_real,                // Booth digits of w_i, w_q and -w_q
  input  logic [23:0] code_imaginary,
  input  logic [23:0] code_negative_imaginary,
  output logic [35:0] value_out                 // {q, i}, (v w + 2^12) >> 13, two cycles later
);

  typedef logic [31:0] operand_t;

  // Booth row k of value times a coded word, at its weight 4^k. The row's sign bit is inverted
  // so that it can be added as an unsigned number, and a constant takes the -2^17 of each row back.
  function automatic operand_t row(logic signed [15:0] value, logic [23:0] code, int k);
    logic [17:0] selected;
    selected = code[3*k] ? 18'(value) : code[3*k+1] ? 18'(value) << 1 : 18'd0;
    selected = code[3*k+2] ? ~selected : selected;
    return operand_t'({!selected[17], selected[16:0]}) << (2 * k);
  endfunction

  // Rows 0 to 3 of both products, with the +1 of each negated row and the rounding constant 2^12.
  // The rows are unsigned here, so the sum stays below 2^26.
  function automatic logic [25:0] low_rows(logic signed [15:0] value_first, logic [23:0] code_first,
                                           logic signed [15:0] value_second, logic [23:0] code_second);
    logic [15:0] ones;
    operand_t total;
    for (int k = 0; k < 8; k++) begin
      ones[2*k +: 2] = 2'(code_first[3*k+2]) + 2'(code_second[3*k+2]) + 2'(k == 6);
    end
    total = operand_t'(ones);
    for (int k = 0; k < 4; k++) begin
      total = total + row(value_first, code_first, k) + row(value_second, code_second, k);
    end
    return total[25:0];
  endfunction

  // Rows 4 to 7 of both products, with -2^18 (2^0 + 2^2 + ... + 2^14) for the inverted sign bits,
  // modulo 2^32 and without its eight zero bits at the bottom.
  function automatic logic [23:0] high_rows(logic signed [15:0] value_first, logic [23:0] code_first,
                                            logic signed [15:0] value_second, logic [23:0] code_second);
    operand_t total;
    total = 32'hAAAC_0000;
    for (int k = 4; k < 8; k++) begin
      total = total + row(value_first, code_first, k) + row(value_second, code_second, k);
    end
    return total[31:8];
  endfunction

  logic signed [15:0] value_i;
  logic signed [15:0] value_q;

  assign value_i = signed'(value_in[15:0]);
  assign value_q = signed'(value_in[31:16]);

  // PARTIAL SUMS
  logic [25:0] real_low;
  logic [23:0] real_high;
  logic [25:0] imaginary_low;
  logic [23:0] imaginary_high;

  always_ff @(posedge clock) begin
    real_low <= low_rows(value_i, code_real, value_q, code_negative_imaginary);
    real_high <= high_rows(value_i, code_real, value_q, code_negative_imaginary);
    imaginary_low <= low_rows(value_i, code_imaginary, value_q, code_real);
    imaginary_high <= high_rows(value_i, code_imaginary, value_q, code_real);
  end

  // CARRY PROPAGATION
  // The products stay below 2^30 in magnitude, so bits 30 to 13 of the sum are the result.
  logic [17:0] real_sum;
  logic [17:0] imaginary_sum;

  assign real_sum = 18'((32'(real_low) + {real_high, 8'd0}) >> 13);
  assign imaginary_sum = 18'((32'(imaginary_low) + {imaginary_high, 8'd0}) >> 13);

  always_ff @(posedge clock) begin
    value_out <= {imaginary_sum, real_sum};
  end

endmodule
