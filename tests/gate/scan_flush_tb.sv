`timescale 1ns/1ps

module geode_scan_flush_tb;

  localparam int CHAINS = 8;
  localparam int PATTERN_MAX = 16384;

  // CLOCKS
  logic clk_hi = 1'b0;
  logic clk_lo = 1'b0;
  logic scan_clk = 1'b0;

  always #4.1665 clk_hi = !clk_hi;
  always @(posedge clk_hi) clk_lo <= !clk_lo;
  always #20 scan_clk = !scan_clk;

  // DESIGN
  logic       rst_n = 1'b0;
  logic       afe_rst_n = 1'b0;
  logic       host_rst_n = 1'b0;
  logic       test_mode = 1'b1;
  logic       scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  geode_rxbb dut (
    .clk_hi(clk_hi),
    .clk_lo(clk_lo),
    .scan_clk(scan_clk),
    .afe_clk(1'b0),
    .host_clk(1'b0),
    .rst_n(rst_n),
    .afe_rst_n(afe_rst_n),
    .host_rst_n(host_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .afe_valid(1'b0),
    .afe_chan(2'b00),
    .afe_data(64'd0),
    .mac_clk(),
    .mac_valid(),
    .mac_ready(1'b1),
    .mac_data(),
    .mac_chan(),
    .mac_first(),
    .mac_last(),
    .mac_error(),
    .host_req(1'b0),
    .host_we(1'b0),
    .host_addr(8'd0),
    .host_wdata(32'd0),
    .host_ack(),
    .host_rdata(),
    .host_irq()
  );

  // PATTERNS
  // Each chain gets a marker, a walking one across 16-bit words, then random bits.
  int  limit;
  bit  pattern [CHAINS][PATTERN_MAX];

  task automatic make_patterns();
    int seed;
    for (int chain = 0; chain < CHAINS; chain++) begin
      seed = 17 + chain;
      for (int t = 0; t < limit; t++) begin
        if (t == 0) begin
          pattern[chain][t] = 1'b1;
        end else if (t < 64) begin
          pattern[chain][t] = 1'b0;
        end else if (t < 320) begin
          pattern[chain][t] = ((t - 64) % 16) == ((t - 64) / 16 + chain) % 16;
        end else begin
          pattern[chain][t] = $random(seed);
        end
      end
    end
  endtask

  // SHIFT
  int length [CHAINS];
  int compared [CHAINS];
  int errors [CHAINS];

  initial begin
    int index;

    if (!$value$plusargs("limit=%d", limit) || limit < 64 || limit > PATTERN_MAX) begin
      $display("FAIL no usable +limit");
      $finish;
    end
    make_patterns();

    // Reset with the test mux on clk_hi; both legs need running clocks to hand over to scan_clk.
    #500;
    @(negedge scan_clk);
    rst_n = 1'b1;
    afe_rst_n = 1'b1;
    host_rst_n = 1'b1;
    repeat (8) @(negedge scan_clk);
    scan_en = 1'b1;

    // Fill with zeros
    repeat (limit) @(negedge scan_clk);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (scan_out[chain] !== 1'b0) begin
        $display("FAIL chain %0d shows %b after %0d zeros", chain, scan_out[chain], limit);
      end
      length[chain] = 0;
      compared[chain] = 0;
      errors[chain] = 0;
    end

    // Marker and pattern
    for (int cycle = 0; cycle < 2 * limit; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = cycle < limit ? pattern[chain][cycle] : 1'b0;
      end
      @(negedge scan_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (length[chain] == 0) begin
          if (scan_out[chain] === 1'b1) begin
            length[chain] = cycle + 1;
          end else if (scan_out[chain] !== 1'b0) begin
            errors[chain]++;
          end
        end
        index = cycle - length[chain] + 1;
        if (length[chain] > 0 && index < limit) begin
          compared[chain]++;
          if (scan_out[chain] !== pattern[chain][index]) begin
            errors[chain]++;
          end
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d length %0d compared %0d errors %0d", chain, length[chain], compared[chain], errors[chain]);
    end
    $display("done");
    $finish;
  end

endmodule
