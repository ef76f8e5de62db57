module demap_tb;
  import geode_phy_pkg::*;

  logic       clock = 1'b0;
  logic       reset_n = 1'b0;
  logic [1:0] job_mcs = '0;
  logic       soft_valid = 1'b0;
  logic [7:0] soft_i = '0;
  logic [7:0] soft_q = '0;
  logic       soft_last = 1'b0;
  logic       coded_valid;
  logic [3:0] coded_soft;
  logic       coded_last;

  always #4 clock = !clock;

  geode_demap dut (
    .clock(clock),
    .reset_n(reset_n),
    .scan_enable(1'b0),
    .job_mcs(job_mcs),
    .soft_valid(soft_valid),
    .soft_i(soft_i),
    .soft_q(soft_q),
    .soft_last(soft_last),
    .coded_valid(coded_valid),
    .coded_soft(coded_soft),
    .coded_last(coded_last)
  );

  // REFERENCE
  int errors = 0;
  int expected_soft [$];
  int expected_last [$];

  function automatic int quantize(int sum, int repetition_shift);
    int magnitude;
    int confidence;
    magnitude = (sum < 0) ? -sum : sum;
    confidence = magnitude >>> (2 + repetition_shift);
    if (confidence > 7) confidence = 7;
    return ((sum < 0) ? 8 : 0) + confidence;
  endfunction

  // OUTPUT CHECK
  // Outputs are sampled and inputs driven on the falling edge, clear of the gated clocks.
  always @(negedge clock) begin
    if (reset_n && coded_valid) begin
      if (expected_soft.size() == 0) begin
        $display("ERROR unexpected coded bit %h", coded_soft);
        errors++;
      end else begin
        int soft_bit;
        int last_bit;
        soft_bit = expected_soft.pop_front();
        last_bit = expected_last.pop_front();
        if (coded_soft !== 4'(soft_bit) || coded_last !== 1'(last_bit)) begin
          $display("ERROR coded bit %h last %b, expected %h last %0d", coded_soft, coded_last, soft_bit, last_bit);
          errors++;
        end
      end
    end
  end

  // STIMULUS
  // One symbol: 96 soft values in despreading order; value_kind 0 random, 1 extremes.
  task automatic run_symbol(input logic [1:0] mcs, input int value_kind, input bit random_gaps);
    int repetition;
    int logical;
    int values_i [96];
    int values_q [96];
    repetition = 1 << repetition_log2(mcs);
    logical = 96 / repetition;
    for (int n = 0; n < 96; n++) begin
      if (value_kind == 1) begin
        values_i[n] = ($urandom_range(1) != 0) ? 127 : -127;
        values_q[n] = ($urandom_range(3) == 0) ? 0 : (($urandom_range(1) != 0) ? 127 : -127);
      end else begin
        values_i[n] = $urandom_range(254) - 127;
        values_q[n] = $urandom_range(254) - 127;
      end
    end

    for (int j = 0; j < logical; j++) begin
      int sum_i;
      int sum_q;
      sum_i = 0;
      sum_q = 0;
      for (int m = 0; m < repetition; m++) begin
        sum_i += values_i[j*repetition+m];
        sum_q += values_q[j*repetition+m];
      end
      expected_soft.push_back(quantize(sum_i, repetition_log2(mcs)));
      expected_last.push_back((j == logical - 1 && !is_qpsk(mcs)) ? 1 : 0);
      if (is_qpsk(mcs)) begin
        expected_soft.push_back(quantize(sum_q, repetition_log2(mcs)));
        expected_last.push_back((j == logical - 1) ? 1 : 0);
      end
    end

    job_mcs = mcs;
    @(negedge clock);
    for (int n = 0; n < 96; n++) begin
      soft_valid = 1'b1;
      soft_i = 8'(values_i[n]);
      soft_q = 8'(values_q[n]);
      soft_last = (n == 95);
      @(negedge clock);
      soft_valid = 1'b0;
      soft_last = 1'b0;
      // MCS3 arrives one value every other cycle, as the combiner paces it.
      if (mcs == 2'd3) @(negedge clock);
      if (random_gaps && $urandom_range(3) == 0) repeat ($urandom_range(3)) @(negedge clock);
    end
    repeat (6) @(negedge clock);
    if (expected_soft.size() != 0) begin
      $display("ERROR MCS%0d: %0d coded bits missing", mcs, expected_soft.size());
      errors++;
      expected_soft.delete();
      expected_last.delete();
    end
  endtask

  initial begin
    repeat (3) @(negedge clock);
    reset_n = 1'b1;
    repeat (2) @(negedge clock);
    for (int mcs = 0; mcs < 4; mcs++) begin
      for (int round = 0; round < 6; round++) begin
        run_symbol(2'(mcs), (round == 5) ? 1 : 0, round >= 3);
      end
    end
    $display("demap: %0d errors", errors);
    if (errors == 0) $display("UNIT PASS");
    else $display("UNIT FAIL");
    $finish;
  end

endmodule
