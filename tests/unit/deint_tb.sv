module deint_tb;

  logic clock = 1'b0;
  logic reset_n = 1'b0;

  always #4 clock = ~clock;

  logic [1:0] job_mcs = '0;
  logic       coded_valid = 1'b0;
  logic [3:0] coded_soft = '0;
  logic       coded_last = 1'b0;
  logic       pair_valid;
  logic [3:0] pair_soft0;
  logic [3:0] pair_soft1;
  logic       pair_last;
  logic       pair_ready = 1'b0;

  geode_deint dut (
    .clock(clock),
    .reset_n(reset_n),
    .scan_enable(1'b0),
    .job_mcs(job_mcs),
    .coded_valid(coded_valid),
    .coded_soft(coded_soft),
    .coded_last(coded_last),
    .pair_valid(pair_valid),
    .pair_soft0(pair_soft0),
    .pair_soft1(pair_soft1),
    .pair_last(pair_last),
    .pair_ready(pair_ready)
  );

  localparam int SYMBOLS = 40;

  int failures = 0;
  int checked_pairs = 0;
  int symbol_mcs [SYMBOLS];
  int symbol_gap [SYMBOLS];
  int ready_percent [SYMBOLS];
  bit [8:0] expected [$];
  int written = 0;
  int drained = 0;
  int received = 0;
  int received_symbols = 0;
  int first_pair_cycle [SYMBOLS];
  int last_write_cycle [SYMBOLS];
  int cycle = 0;

  function automatic int coded_bits(int mcs);
    return 24 << mcs;
  endfunction

  // Interleaver of the specification, i(k) = (N_cbps / 12) (k mod 12) + floor(k / 12).
  function automatic int position(int n, int k);
    return (n / 12) * (k % 12) + k / 12;
  endfunction

  // WRITER
  // Soft bits leave in interleaved order, and a symbol starts only once the one before the last is drained.
  task automatic write_symbol(int symbol);
    int n;
    bit [3:0] coded [192];
    bit [3:0] interleaved [192];
    n = coded_bits(symbol_mcs[symbol]);
    for (int k = 0; k < n; k++) coded[k] = 4'($urandom_range(15));
    for (int k = 0; k < n; k++) interleaved[position(n, k)] = coded[k];
    for (int s = 0; s < n / 2; s++) expected.push_back({1'(s == n / 2 - 1), coded[2 * s + 1], coded[2 * s]});
    while (drained < symbol - 1) @(negedge clock);
    job_mcs = 2'(symbol_mcs[symbol]);
    for (int p = 0; p < n; p++) begin
      coded_valid = 1'b0;
      while ($urandom_range(99) < symbol_gap[symbol]) @(negedge clock);
      coded_valid = 1'b1;
      coded_soft = interleaved[p];
      coded_last = p == n - 1;
      @(negedge clock);
    end
    coded_valid = 1'b0;
    coded_last = 1'b0;
    last_write_cycle[symbol] = cycle;
    written++;
  endtask

  // READER
  // pair_ready is chosen at the falling edge, and a pair seen then moves at the next rising edge.
  always @(negedge clock) begin
    cycle++;
    if (cycle == 200000) begin
      $display("FAIL watchdog at cycle %0d, %0d symbols written, %0d drained", cycle, written, received_symbols);
      $display("UNIT FAIL");
      $finish;
    end
    pair_ready = $urandom_range(99) < ready_percent[received_symbols < SYMBOLS ? received_symbols : 0];
    if (pair_valid && pair_ready) begin
      bit [8:0] want;
      if (expected.size() == 0) begin
        $display("FAIL pair without a symbol");
        failures++;
      end else begin
        want = expected.pop_front();
        if ({pair_last, pair_soft1, pair_soft0} !== want) begin
          $display("FAIL symbol %0d pair %0d: %h, expected %h", received_symbols, received, {pair_last, pair_soft1, pair_soft0}, want);
          failures++;
        end
        if (received == 0) first_pair_cycle[received_symbols] = cycle;
        received++;
        checked_pairs++;
        if (want[8]) begin
          received = 0;
          received_symbols++;
          drained = received_symbols;
        end
      end
    end
  end

  initial begin
    int seed;
    int timeout;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    for (int symbol = 0; symbol < SYMBOLS; symbol++) begin
      symbol_mcs[symbol] = symbol < 8 ? symbol % 4 : $urandom_range(3);
      symbol_gap[symbol] = (symbol % 5 == 0) ? 0 : $urandom_range(60);
      ready_percent[symbol] = (symbol % 3 == 0) ? 100 : $urandom_range(90, 5);
    end
    repeat (5) @(negedge clock);
    reset_n = 1'b1;
    repeat (5) @(negedge clock);
    for (int symbol = 0; symbol < SYMBOLS; symbol++) write_symbol(symbol);
    timeout = 0;
    while (received_symbols < SYMBOLS && timeout < 20000) begin
      @(negedge clock);
      timeout++;
    end
    repeat (20) @(negedge clock);
    if (received_symbols != SYMBOLS || expected.size() != 0) begin
      $display("FAIL %0d of %0d symbols drained, %0d pairs left", received_symbols, SYMBOLS, expected.size());
      failures++;
    end
    if (pair_valid) begin
      $display("FAIL pair_valid after the last symbol");
      failures++;
    end
    $display("%0d symbols, %0d pairs checked, last soft bit to first pair %0d cycles (symbol 0)", SYMBOLS, checked_pairs,
             first_pair_cycle[0] - last_write_cycle[0]);
    if (failures == 0 && checked_pairs > 0) $display("UNIT PASS");
    else $display("UNIT FAIL");
    $finish;
  end

endmodule
