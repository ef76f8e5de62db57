`timescale 1ns/100fs

module geode_pulse_meter (
  input logic clock,
  input logic enable
);

  realtime last_edge = 0.0;
  realtime shortest_high = 1.0e9;
  realtime shortest_low = 1.0e9;
  int      pulses = 0;
  int      unknowns = 0;

  always @(clock) begin
    if (enable) begin
      if ($isunknown(clock)) begin
        unknowns++;
      end else if (pulses > 0 || last_edge > 0.0) begin
        if (clock == 1'b0 && $realtime - last_edge < shortest_high) begin
          shortest_high = $realtime - last_edge;
        end
        if (clock == 1'b1 && $realtime - last_edge < shortest_low) begin
          shortest_low = $realtime - last_edge;
        end
        pulses += clock == 1'b0;
      end
      last_edge = $realtime;
    end
  end

endmodule

module geode_rate_switch_tb;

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
  logic        mac_clk;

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
    .mac_valid(),
    .mac_ready(1'b1),
    .mac_data(),
    .mac_chan(),
    .mac_first(),
    .mac_last(),
    .mac_error(),
    .host_req(host_req),
    .host_we(host_we),
    .host_addr(host_addr),
    .host_wdata(host_wdata),
    .host_ack(host_ack),
    .host_rdata(host_rdata),
    .host_irq()
  );

  // PULSE METERS
  // probe.svh, written beside the netlist, names the flop to watch.
  `include "probe.svh"

  logic measuring = 1'b0;

  geode_pulse_meter mac_clock_meter (.clock(mac_clk), .enable(measuring));
  geode_pulse_meter flop_clock_meter (.clock(`CORE_CLOCK_PROBE), .enable(measuring));

  // REGISTER PORT
  int register_errors = 0;

  task automatic host_access(input logic write, input logic [7:0] address, input logic [31:0] data,
                             output logic [31:0] read_data);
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
    end
    read_data = host_rdata;
    host_req <= 1'b0;
    wait_cycles = 0;
    do begin
      @(posedge host_clk);
      wait_cycles++;
    end while (host_ack !== 1'b0 && wait_cycles < 100);
  endtask

  // Request a rate and poll STATUS until rate_low_active follows
  task automatic switch_rate(input logic rate_low);
    logic [31:0] status;
    int polls;
    host_access(1'b1, 8'h01, {23'd0, rate_low, 8'd0}, status);
    polls = 0;
    do begin
      host_access(1'b0, 8'h02, 32'd0, status);
      polls++;
    end while (status[0] !== rate_low && polls < 50);
    if (status[0] !== rate_low) begin
      register_errors++;
      $display("STATUS %h after %0d reads, rate_low_active never became %b", status, polls, rate_low);
    end else begin
      $display("rate_low_active %b at %0.1f ns", rate_low, $realtime);
    end
    host_access(1'b0, 8'h03, 32'd0, status);
    if (status[4] !== 1'b1) begin
      register_errors++;
      $display("EVENT %h without rate_switched", status);
    end
    host_access(1'b1, 8'h03, 32'h0000_0010, status);
  endtask

  // RUN
  logic [31:0] unused_data;

  initial begin
    #400;
    rst_n = 1'b1;
    afe_rst_n = 1'b1;
    host_rst_n = 1'b1;
    repeat (20) @(posedge clk_hi);
    measuring = 1'b1;

    host_access(1'b0, 8'h00, 32'd0, unused_data);
    switch_rate(1'b1);
    repeat (100) @(posedge clk_lo);
    switch_rate(1'b0);
    repeat (200) @(posedge clk_hi);

    $display("meter mac_clk high %0.1f ps low %0.1f ps pulses %0d unknown %0d", 1000.0 * mac_clock_meter.shortest_high,
             1000.0 * mac_clock_meter.shortest_low, mac_clock_meter.pulses, mac_clock_meter.unknowns);
    $display("meter flop high %0.1f ps low %0.1f ps pulses %0d unknown %0d", 1000.0 * flop_clock_meter.shortest_high,
             1000.0 * flop_clock_meter.shortest_low, flop_clock_meter.pulses, flop_clock_meter.unknowns);
    $display("register errors %0d", register_errors);
    $display("done");
    $finish;
  end

endmodule
