module reenc_tb;
  import geode_phy_pkg::*;

  logic       clock = 1'b0;
  logic       reset_n = 1'b0;
  logic [1:0] job_mcs = '0;
  logic       vit_start = 1'b0;
  logic [5:0] symbol_start_state = '0;
  logic       symbol_bit_valid = 1'b0;
  logic       symbol_bit_value = 1'b0;
  logic [6:0] reenc_query_index = '0;
  logic [1:0] reenc_query_symbol;

  always #4 clock = !clock;

  geode_reenc dut (
    .clock(clock),
    .reset_n(reset_n),
    .scan_enable(1'b0),
    .job_mcs(job_mcs),
    .vit_start(vit_start),
    .symbol_start_state(symbol_start_state),
    .symbol_bit_valid(symbol_bit_valid),
    .symbol_bit_value(symbol_bit_value),
    .reenc_query_index(reenc_query_index),
    .reenc_query_symbol(reenc_query_symbol)
  );

  int errors = 0;
  int queries = 0;

  // REFERENCE CODER AND INTERLEAVER
  // Coded bit k of the symbol goes to position (N_cbps / 12) (k mod 12) + k / 12.
  function automatic void reference_symbol(input int mcs, input int start_state, input bit bits [96],
                                           output bit interleaved [192]);
    int state;
    int coded_bits;
    bit coded [192];
    coded_bits = 2 * data_bits_per_symbol(2'(mcs));
    state = start_state;
    for (int n = 0; n < coded_bits / 2; n++) begin
      int a;
      int b;
      a = bits[n] ^ ((state >> 1) & 1) ^ ((state >> 2) & 1) ^ ((state >> 4) & 1) ^ ((state >> 5) & 1);
      b = bits[n] ^ (state & 1) ^ ((state >> 1) & 1) ^ ((state >> 2) & 1) ^ ((state >> 5) & 1);
      coded[2*n] = 1'(a);
      coded[2*n+1] = 1'(b);
      state = ((state << 1) | bits[n]) & 63;
    end
    for (int k = 0; k < 192; k++) interleaved[k] = 1'b0;
    for (int k = 0; k < coded_bits; k++) begin
      interleaved[(coded_bits / 12) * (k % 12) + k / 12] = coded[k];
    end
  endfunction

  // One symbol: vit_start, the decided bits with random gaps, then every data tone queried.
  task automatic run_symbol(input int mcs, input bit all_zero);
    int start_state;
    int data_bits;
    int logical;
    bit bits [96];
    bit interleaved [192];
    start_state = all_zero ? 0 : $urandom_range(63);
    data_bits = data_bits_per_symbol(2'(mcs));
    logical = logical_symbols(2'(mcs));
    for (int n = 0; n < 96; n++) bits[n] = all_zero ? 1'b0 : 1'($urandom_range(1));
    reference_symbol(mcs, start_state, bits, interleaved);

    @(negedge clock);
    job_mcs = 2'(mcs);
    vit_start = 1'b1;
    @(negedge clock);
    vit_start = 1'b0;
    repeat ($urandom_range(4)) @(negedge clock);
    symbol_start_state = 6'(start_state);
    for (int n = 0; n < data_bits; n++) begin
      symbol_bit_valid = 1'b1;
      symbol_bit_value = bits[n];
      @(negedge clock);
      symbol_bit_valid = 1'b0;
      symbol_bit_value = 1'($urandom_range(1));
      if ($urandom_range(2) == 0) repeat ($urandom_range(3)) @(negedge clock);
    end
    symbol_start_state = 6'($urandom_range(63));
    repeat (2) @(negedge clock);

    for (int d = 0; d < 96; d++) begin
      int j;
      logic [1:0] expected;
      j = d % logical;
      reenc_query_index = 7'(d);
      #1;
      if (is_qpsk(2'(mcs))) begin
        expected = {interleaved[2*j+1], interleaved[2*j]};
        if (reenc_query_symbol !== expected) begin
          $display("ERROR MCS%0d d %0d: symbol %b, expected %b", mcs, d, reenc_query_symbol, expected);
          errors++;
        end
      end else begin
        expected = {1'b0, interleaved[j]};
        if (reenc_query_symbol[0] !== expected[0]) begin
          $display("ERROR MCS%0d d %0d: in-phase sign %b, expected %b", mcs, d, reenc_query_symbol[0], expected[0]);
          errors++;
        end
      end
      queries++;
    end
  endtask

  initial begin
    repeat (3) @(negedge clock);
    reset_n = 1'b1;
    repeat (2) @(negedge clock);
    for (int round = 0; round < 8; round++) begin
      for (int mcs = 0; mcs < 4; mcs++) begin
        run_symbol(mcs, round == 0);
      end
    end
    $display("reenc: %0d queries, %0d errors", queries, errors);
    if (errors == 0) $display("UNIT PASS");
    else $display("UNIT FAIL");
    $finish;
  end

endmodule
