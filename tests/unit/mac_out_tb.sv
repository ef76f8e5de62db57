`timescale 1ns/1ps

module mac_out_tb;

  logic       clock = 1'b0;
  logic       reset_n = 1'b0;
  logic       byte_valid = 1'b0;
  logic [7:0] byte_data = 8'd0;
  logic [1:0] byte_channel = 2'd0;
  logic       byte_first = 1'b0;
  logic       byte_last = 1'b0;
  logic       abort_valid = 1'b0;
  logic [1:0] abort_channel = 2'd0;
  logic [5:0] fifo_free;
  logic       mac_valid;
  logic [7:0] mac_data;
  logic [1:0] mac_chan;
  logic       mac_first;
  logic       mac_last;
  logic       mac_error;
  logic       mac_ready = 1'b0;

  geode_mac_out dut (
    .clock        (clock),
    .reset_n      (reset_n),
    .scan_enable  (1'b0),
    .byte_valid   (byte_valid),
    .byte_data    (byte_data),
    .byte_channel (byte_channel),
    .byte_first   (byte_first),
    .byte_last    (byte_last),
    .abort_valid  (abort_valid),
    .abort_channel(abort_channel),
    .fifo_free    (fifo_free),
    .mac_valid    (mac_valid),
    .mac_data     (mac_data),
    .mac_chan     (mac_chan),
    .mac_first    (mac_first),
    .mac_last     (mac_last),
    .mac_error    (mac_error),
    .mac_ready    (mac_ready)
  );

  always #4.1665 clock = ~clock;

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors < 20) $display("ERROR %0t: %s", $time, message);
  endtask

  // EXPECTED STREAM PER CHANNEL
  // An entry is {error, last, first, data}.
  logic [10:0] expected [4][$];
  bit          open [4];                   // first byte written, last not yet
  int          markers = 0;
  int          transfers = 0;
  int          stall_aborts = 0;
  int          occupancy = 0;

  // MAC SIDE
  int ready_percent = 50;
  logic [12:0] held;
  bit          holding = 0;

  always @(posedge clock) begin
    if (reset_n) begin
      if (mac_valid && !mac_ready) begin
        if (holding && (held !== {mac_error, mac_last, mac_first, mac_chan, mac_data}))
          fail("MAC outputs changed while mac_valid was high and mac_ready low");
        held = {mac_error, mac_last, mac_first, mac_chan, mac_data};
        holding = 1;
      end else begin
        holding = 0;
      end

      if (mac_valid && mac_ready) begin
        transfers++;
        if (expected[mac_chan].size() == 0) begin
          fail($sformatf("unexpected entry on channel %0d", mac_chan));
        end else begin
          logic [10:0] entry;
          entry = expected[mac_chan].pop_front();
          if ({mac_error, mac_last, mac_first, mac_data} !== entry)
            fail($sformatf("channel %0d entry %03h, expected %03h", mac_chan,
                           {mac_error, mac_last, mac_first, mac_data}, entry));
        end
      end

      // Occupancy from the writes and the transfers seen at this edge
      occupancy += int'(dut.write) - int'(mac_valid && mac_ready);
      if (byte_valid && !dut.write) fail("a byte was dropped");
      #1;
      if (fifo_free !== 6'(32 - occupancy))
        fail($sformatf("fifo_free %0d, expected %0d", fifo_free, 32 - occupancy));
      mac_ready = $urandom_range(99) < ready_percent;
    end
  end

  always @(posedge clock) begin
    if (reset_n && mac_valid && mac_error && !mac_last) fail("mac_error without mac_last");
  end

  // BYTE SOURCE
  // Frames of random length go out in jobs of up to 16 bytes, a byte at most every eighth cycle.
  int remaining [4];

  task automatic send_byte(input int channel);
    logic [7:0] data;
    bit first;
    bit last;
    data = 8'($urandom);
    first = !open[channel];
    last = remaining[channel] == 1;
    expected[channel].push_back({1'b0, last, first, data});
    open[channel] = !last;
    remaining[channel]--;
    @(posedge clock);
    #1;
    byte_valid = 1'b1;
    byte_data = data;
    byte_channel = 2'(channel);
    byte_first = first;
    byte_last = last;
    @(posedge clock);
    #1;
    byte_valid = 1'b0;
    repeat ($urandom_range(6, 10)) @(posedge clock);
  endtask

  task automatic abort(input int channel);
    if (open[channel]) begin
      expected[channel].push_back({1'b1, 1'b1, 1'b0, 8'd0});
      markers++;
    end
    open[channel] = 0;
    remaining[channel] = 0;
    @(posedge clock);
    #1;
    abort_valid = 1'b1;
    abort_channel = 2'(channel);
    @(posedge clock);
    #1;
    abort_valid = 1'b0;
  endtask

  task automatic run_jobs(input int jobs);
    for (int j = 0; j < jobs; j++) begin
      int channel;
      int count;
      channel = $urandom_range(3);
      if (remaining[channel] == 0) remaining[channel] = $urandom_range(1, 60);

      // Room rule of the scheduler before every PSDU job
      @(posedge clock);
      #2;
      if (fifo_free < 20) begin
        stall_aborts++;
        abort(channel);
        continue;
      end
      count = $urandom_range(1, 16);
      for (int n = 0; (n < count) && (remaining[channel] != 0); n++) send_byte(channel);

      // Occasional aborts between jobs, of open frames and of idle channels, sometimes twice
      if ($urandom_range(99) < 8) begin
        int victim;
        victim = $urandom_range(3);
        abort(victim);
        if ($urandom_range(1) == 1) abort(victim);
      end
      if ($urandom_range(99) < 3) begin
        for (int c = 0; c < 4; c++) abort(c);
      end
    end
  endtask

  initial begin
    repeat (3) @(posedge clock);
    #1;
    reset_n = 1'b1;

    ready_percent = 100;
    run_jobs(100);
    ready_percent = 50;
    run_jobs(400);
    ready_percent = 5;
    run_jobs(300);
    ready_percent = 0;
    run_jobs(40);
    ready_percent = 80;
    run_jobs(200);

    // Drain
    ready_percent = 100;
    for (int c = 0; c < 4; c++) abort(c);
    repeat (100) @(posedge clock);

    for (int c = 0; c < 4; c++) begin
      if (expected[c].size() != 0) fail($sformatf("channel %0d: %0d entries missing", c, expected[c].size()));
    end
    if (fifo_free != 6'd32) fail("FIFO not empty at the end");
    if (stall_aborts == 0) fail("the room rule was never exercised");
    $display("mac_out: %0d transfers, %0d abort markers, %0d room aborts", transfers, markers, stall_aborts);
    if (errors == 0) $display("UNIT PASS");
    else $display("UNIT FAIL");
    $finish;
  end

endmodule
