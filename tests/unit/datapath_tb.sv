module datapath_tb;
  import geode_tb_pkg::*;

  // CLOCKS
  logic clk_hi = 1'b0;
  logic clk_lo = 1'b0;
  logic afe_clk;
  logic host_clk = 1'b0;
  logic rst_n = 1'b0;
  logic afe_rst_n = 1'b0;
  logic host_rst_n = 1'b0;

  initial begin
    #5.0;
    forever begin
      clk_hi = 1'b1;
      clk_lo = 1'b1;
      #4.167;
      clk_hi = 1'b0;
      #4.166;
      clk_hi = 1'b1;
      clk_lo = 1'b0;
      #4.167;
      clk_hi = 1'b0;
      #4.166;
    end
  end

  initial begin
    #7.0;
    forever #10.0 host_clk = ~host_clk;
  end

  // DESIGN
  logic        afe_valid;
  logic [1:0]  afe_chan;
  logic [63:0] afe_data;
  logic        mac_clk;
  logic        mac_valid;
  logic        mac_ready;
  logic [7:0]  mac_data;
  logic [1:0]  mac_chan;
  logic        mac_first;
  logic        mac_last;
  logic        mac_error;
  logic        host_req;
  logic        host_we;
  logic [7:0]  host_addr;
  logic [31:0] host_wdata;
  logic        host_ack;
  logic [31:0] host_rdata;
  logic        host_irq;
  logic [7:0]  scan_out;

  geode_rxbb dut (
    .clk_hi     (clk_hi),
    .clk_lo     (clk_lo),
    .scan_clk   (1'b0),
    .afe_clk    (afe_clk),
    .host_clk   (host_clk),
    .rst_n      (rst_n),
    .afe_rst_n  (afe_rst_n),
    .host_rst_n (host_rst_n),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (8'd0),
    .afe_valid  (afe_valid),
    .afe_chan   (afe_chan),
    .afe_data   (afe_data),
    .mac_clk    (mac_clk),
    .mac_valid  (mac_valid),
    .mac_ready  (mac_ready),
    .mac_data   (mac_data),
    .mac_chan   (mac_chan),
    .mac_first  (mac_first),
    .mac_last   (mac_last),
    .mac_error  (mac_error),
    .host_req   (host_req),
    .host_we    (host_we),
    .host_addr  (host_addr),
    .host_wdata (host_wdata),
    .host_ack   (host_ack),
    .host_rdata (host_rdata),
    .host_irq   (host_irq),
    .scan_out   (scan_out)
  );

  geode_tb_channelizer u_channelizer (
    .phase     (3.0),
    .afe_clk   (afe_clk),
    .afe_valid (afe_valid),
    .afe_chan  (afe_chan),
    .afe_data  (afe_data)
  );

  geode_tb_mac u_mac (
    .mac_clk   (mac_clk),
    .rst_n     (rst_n),
    .mac_valid (mac_valid),
    .mac_data  (mac_data),
    .mac_chan  (mac_chan),
    .mac_first (mac_first),
    .mac_last  (mac_last),
    .mac_error (mac_error),
    .mac_ready (mac_ready)
  );

  geode_tb_host u_host (
    .host_clk   (host_clk),
    .host_rst_n (host_rst_n),
    .rst_n      (rst_n),
    .host_req   (host_req),
    .host_we    (host_we),
    .host_addr  (host_addr),
    .host_wdata (host_wdata),
    .host_ack   (host_ack),
    .host_rdata (host_rdata),
    .host_irq   (host_irq)
  );

  // TRACE
  // Internal signals are sampled on the falling core clock edge, half a cycle after the
  // registers that drive them.
  int trace;
  logic [6:0] bin_pipe [2];
  logic       request_pipe [2];
  logic       quality_pending;
  logic [1:0] quality_channel;

  initial begin
    request_pipe[0] = 1'b0;
    request_pipe[1] = 1'b0;
    quality_pending = 1'b0;
  end

  always @(negedge dut.core_clock) begin
    if (trace != 0 && rst_n) begin
      if (dut.job_start)
        $fdisplay(trace, "job %0d %0d %0d %0d", dut.job_channel, dut.job_kind, dut.job_symbol, dut.job_window);
      if (dut.tone_read_valid) begin
        if (!request_pipe[1])
          $fdisplay(trace, "error tone_read_valid without a request");
        $fdisplay(trace, "tone %0d %h %h", bin_pipe[1], dut.tone_y0, dut.tone_y1);
      end
      if (dut.soft_valid)
        $fdisplay(trace, "soft %0d %0d", signed'(dut.soft_i), signed'(dut.soft_q));
      if (dut.track_valid)
        $fdisplay(trace, "phi %0d", dut.u_comb.track_phase);
      if (dut.u_chest.memory_write)
        $fdisplay(trace, "estimate %0d %h", dut.u_chest.memory_address, dut.u_chest.ram_write_data);
      if (dut.bit_valid)
        $fdisplay(trace, "released %0d", dut.bit_value);

      // N is complete in the cycle of power_ready, and L is held while the step adds it.
      if (dut.u_lqi.power_ready)
        $fdisplay(trace, "noise %0d", dut.u_lqi.noise);
      if (dut.u_lqi.step == dut.u_lqi.STEP_ACCUMULATE)
        $fdisplay(trace, "level %0d", dut.u_lqi.level);

      // LINK_QUALITY loads at the edge that ends the cycle of event_frame_done.
      if (quality_pending)
        $fdisplay(trace, "link_quality %0d %0d", quality_channel, dut.u_lqi.link_quality[quality_channel]);
      quality_pending = dut.u_lqi.event_frame_done;
      quality_channel = dut.u_lqi.frame_done_channel;

      request_pipe[1] = request_pipe[0];
      bin_pipe[1] = bin_pipe[0];
      request_pipe[0] = dut.tone_read_request;
      bin_pipe[0] = dut.tone_read_bin;
    end
  end

  // RUN
  // One case on one channel in func_hi, until the stream has passed its last line.
  localparam logic [7:0] ADDRESS_LINK_QUALITY = 8'h14;

  initial begin
    string name;
    string path;
    int channel = 0;
    int update_shift = 3;
    int lines;
    logic [31:0] quality_word;
    trace = 0;
    if (!$value$plusargs("case=%s", name))
      name = "mcs1_basic";
    if (!$value$plusargs("trace=%s", path))
      path = {"build/unit_datapath/", name, ".trace"};
    void'($value$plusargs("channel=%d", channel));
    void'($value$plusargs("update_shift=%d", update_shift));
    u_channelizer.load(0, name);
    lines = u_channelizer.case_lines[0];
    trace = $fopen(path, "w");
    if (trace == 0) begin
      $display("UNIT FAIL: cannot write %s", path);
      $finish;
    end

    #400.0;
    rst_n = 1'b1;
    afe_rst_n = 1'b1;
    host_rst_n = 1'b1;
    u_mac.armed = 1;
    u_host.armed = 1;
    #1000.0;
    u_host.write(ADDR_LOOP_CONFIG, 32'h018 | (32'(update_shift) << 8));
    u_host.write(ADDR_CTRL, 32'h1 << channel);
    u_channelizer.place(channel, 0, 64);
    u_channelizer.running = 1;
    while (u_channelizer.index < 64 + lines + 200)
      @(posedge afe_clk);

    u_host.read(ADDRESS_LINK_QUALITY + 8'(channel), quality_word);
    $fdisplay(trace, "register %08h", quality_word);

    for (int r = 0; r < u_mac.records[channel]; r++) begin
      $fwrite(trace, "frame %0d %0d", u_mac.record_status[channel][r], u_mac.record_length[channel][r]);
      for (int k = 0; k < u_mac.record_length[channel][r]; k++)
        $fwrite(trace, " %02h", u_mac.record_byte[channel][r][k]);
      $fwrite(trace, "\n");
    end
    $fdisplay(trace, "end");
    $fclose(trace);
    $display("%s: %0d frames at the MAC, %0d errors in the bench", name, u_mac.records[channel], errors);
    $finish;
  end

endmodule
