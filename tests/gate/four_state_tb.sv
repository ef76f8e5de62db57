`timescale 1ns/1ps

module geode_four_state_tb;

  // CLOCKS
  logic clk_hi = 1'b0;
  logic clk_lo = 1'b0;
  logic scan_clk = 1'b0;
  logic afe_clk = 1'b0;
  logic host_clk = 1'b0;

  always #4.1665 clk_hi = !clk_hi;
  always @(posedge clk_hi) clk_lo <= !clk_lo;
  always #20 scan_clk = !scan_clk;
  always #15.625 afe_clk = !afe_clk;
  always #10 host_clk = !host_clk;

  // DESIGN
  logic        rst_n = 1'b0;
  logic        afe_rst_n = 1'b0;
  logic        host_rst_n = 1'b0;
  logic        host_req = 1'b0;
  logic        host_we = 1'b0;
  logic [7:0]  host_addr = '0;
  logic [31:0] host_wdata = '0;
  logic [31:0] host_rdata;
  logic        host_ack;
  logic        host_irq;
  logic        mac_clk;
  logic        mac_valid;
  logic        mac_first;
  logic        mac_last;
  logic        mac_error;

  geode_rxbb dut (
    .clk_hi(clk_hi),
    .clk_lo(clk_lo),
    .scan_clk(scan_clk),
    .afe_clk(afe_clk),
    .host_clk(host_clk),
    .rst_n(rst_n),
    .afe_rst_n(afe_rst_n),
    .host_rst_n(host_rst_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(8'd0),
    .scan_out(),
    .afe_valid(1'b0),
    .afe_chan(2'b00),
    .afe_data(64'd0),
    .mac_clk(mac_clk),
    .mac_valid(mac_valid),
    .mac_ready(1'b1),
    .mac_data(),
    .mac_chan(),
    .mac_first(mac_first),
    .mac_last(mac_last),
    .mac_error(mac_error),
    .host_req(host_req),
    .host_we(host_we),
    .host_addr(host_addr),
    .host_wdata(host_wdata),
    .host_ack(host_ack),
    .host_rdata(host_rdata),
    .host_irq(host_irq)
  );

  // CONTROL OUTPUTS
  // mac_data, mac_chan, host_rdata and scan_out are data, qualified by mac_valid, host_ack or
  // scan_en, and may be unknown. The frame markers are held to the control rule as well.
  logic checking = 1'b0;
  int   samples = 0;
  int   unknowns = 0;

  task automatic check_output(string name, logic value);
    if ($isunknown(value)) begin
      unknowns++;
      if (unknowns <= 20) begin
        $display("unknown %s = %b at %0t ps", name, value, $time);
      end
    end
  endtask

  // Outputs are sampled 1 ns after every edge of clk_hi, the fastest clock.
  always @(clk_hi) begin
    if (checking) begin
      #1;
      samples++;
      check_output("mac_clk", mac_clk);
      check_output("mac_valid", mac_valid);
      check_output("mac_first", mac_first);
      check_output("mac_last", mac_last);
      check_output("mac_error", mac_error);
      check_output("host_ack", host_ack);
      check_output("host_irq", host_irq);
    end
  end

  // REGISTER PORT
  int register_errors = 0;

  task automatic host_access(input logic write, input logic [7:0] address, input logic [31:0] data,
                             input logic [31:0] expected);
    int wait_cycles;
    @(posedge host_clk);
    host_req <= 1'b1;
    host_we <= write;
    host_addr <= address;
    host_wdata <= data;
    wait_cycles = 0;
    do begin
      @(posedge host_clk);
      wait_cycles++;
    end while (host_ack !== 1'b1 && wait_cycles < 100);
    if (host_ack !== 1'b1) begin
      register_errors++;
      $display("register 0x%02h no acknowledge", address);
    end else if (!write && host_rdata !== expected) begin
      register_errors++;
      $display("register 0x%02h read %h, expected %h", address, host_rdata, expected);
    end
    host_req <= 1'b0;
    wait_cycles = 0;
    do begin
      @(posedge host_clk);
      wait_cycles++;
    end while (host_ack !== 1'b0 && wait_cycles < 100);
  endtask

  // RUN
  int cycles;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 4000;
    end

    // All three resets for 400 ns, beyond each minimum length
    #400;
    rst_n = 1'b1;
    afe_rst_n = 1'b1;
    host_rst_n = 1'b1;
    checking = 1'b1;

    host_access(1'b0, 8'h00, 32'd0, 32'h4752_4231);
    host_access(1'b1, 8'h04, 32'h0000_001F, 32'd0);
    host_access(1'b0, 8'h04, 32'd0, 32'h0000_001F);
    host_access(1'b1, 8'h01, 32'h0000_0003, 32'd0);
    host_access(1'b0, 8'h01, 32'd0, 32'h0000_0003);

    wait (samples >= 2 * cycles);
    $display("samples %0d unknown %0d register errors %0d", samples, unknowns, register_errors);
    $display("done");
    $finish;
  end

endmodule
