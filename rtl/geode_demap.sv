// Soft demapper with repetition despreading.
module geode_demap
  import geode_phy_pkg::*;
(
  input  logic       clock,
  input  logic       reset_n,
  input  logic       scan_enable,
  input  logic [1:0] job_mcs,
  input  logic       soft_valid,
  input  logic [7:0] soft_i,
  input  logic [7:0] soft_q,
  input  logic       soft_last,
  output logic       coded_valid,
  output logic [3:0] coded_soft,
  output logic       coded_last
);

  logic [1:0] repetition_shift;
  logic       qpsk;
  logic [1:0] last_copy;

  assign repetition_shift = repetition_log2(job_mcs);
  assign qpsk = is_qpsk(job_mcs);
  assign last_copy = 2'((3'd1 << repetition_shift) - 3'd1);

  // CONTROL
  logic [1:0] copy;
  logic       symbol_valid;
  logic       symbol_last;
  logic       quadrature_pending;
  logic       quadrature_last;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      copy <= '0;
      symbol_valid <= 1'b0;
      symbol_last <= 1'b0;
      quadrature_pending <= 1'b0;
      quadrature_last <= 1'b0;
      coded_valid <= 1'b0;
      coded_last <= 1'b0;
    end else begin
      symbol_valid <= 1'b0;
      if (soft_valid) begin
        if (copy == last_copy || soft_last) begin
          copy <= '0;
          symbol_valid <= 1'b1;
        end else begin
          copy <= copy + 2'd1;
        end
        symbol_last <= soft_last;
      end

      quadrature_pending <= symbol_valid && qpsk;
      if (symbol_valid) begin
        quadrature_last <= symbol_last;
      end

      coded_valid <= symbol_valid || quadrature_pending;
      coded_last <= symbol_valid ? (symbol_last && !qpsk) : (quadrature_pending && quadrature_last);
    end
  end

  // The comb unit paces MCS3 at one value every other cycle, so an in-phase bit never meets a
  // pending quadrature bit.
  assert property (@(posedge clock) disable iff (!reset_n) !(symbol_valid && quadrature_pending));

  // DATAPATH CLOCK
  logic datapath_clock;

  geode_clock_gate datapath_gate (
    .clock(clock),
    .enable(soft_valid || symbol_valid || quadrature_pending),
    .test_enable(scan_enable),
    .gated_clock(datapath_clock)
  );

  // COPY SUMS
  logic signed [9:0] sum_i;
  logic signed [9:0] sum_q;

  always_ff @(posedge datapath_clock) begin
    if (soft_valid) begin
      sum_i <= (copy == 2'd0 ? 10'sd0 : sum_i) + 10'(signed'(soft_i));
      sum_q <= (copy == 2'd0 ? 10'sd0 : sum_q) + 10'(signed'(soft_q));
    end
  end

  // QUANTIZER
  function automatic logic [3:0] soft_bit(logic signed [9:0] sum, logic [1:0] shift);
    logic [9:0] magnitude;
    logic [9:0] scaled;
    magnitude = sum[9] ? 10'(-sum) : 10'(sum);
    scaled = magnitude >> (4'd2 + 4'(shift));
    return {sum[9], (scaled > 10'd7) ? 3'd7 : scaled[2:0]};
  endfunction

  logic [3:0] quadrature_bit;

  always_ff @(posedge datapath_clock) begin
    if (symbol_valid) begin
      coded_soft <= soft_bit(sum_i, repetition_shift);
      quadrature_bit <= soft_bit(sum_q, repetition_shift);
    end else if (quadrature_pending) begin
      coded_soft <= quadrature_bit;
    end
  end

endmodule
