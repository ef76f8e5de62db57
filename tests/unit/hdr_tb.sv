`timescale 1ns/1ps

module hdr_tb;

  logic        clock = 1'b0;
  logic        reset_n = 1'b0;
  logic [1:0]  job_channel = 2'd0;
  logic [1:0]  job_kind = 2'd0;
  logic        job_first = 1'b0;
  logic        bit_valid = 1'b0;
  logic        bit_value = 1'b0;
  logic        abort_valid = 1'b0;
  logic [1:0]  abort_channel = 2'd0;
  logic        phr_valid;
  logic        phr_ok;
  logic [1:0]  phr_mcs;
  logic [10:0] phr_length;
  logic        byte_valid;
  logic [7:0]  byte_data;
  logic [1:0]  byte_channel;
  logic        byte_first;
  logic        byte_last;
  logic        frame_done;
  logic [1:0]  frame_done_channel;

  geode_hdr dut (
    .clock             (clock),
    .reset_n           (reset_n),
    .scan_enable       (1'b0),
    .job_channel       (job_channel),
    .job_kind          (job_kind),
    .job_first         (job_first),
    .bit_valid         (bit_valid),
    .bit_value         (bit_value),
    .abort_valid       (abort_valid),
    .abort_channel     (abort_channel),
    .phr_valid         (phr_valid),
    .phr_ok            (phr_ok),
    .phr_mcs           (phr_mcs),
    .phr_length        (phr_length),
    .byte_valid        (byte_valid),
    .byte_data         (byte_data),
    .byte_channel      (byte_channel),
    .byte_first        (byte_first),
    .byte_last         (byte_last),
    .frame_done        (frame_done),
    .frame_done_channel(frame_done_channel)
  );

  always #4.1665 clock = ~clock;

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
  endtask

  // WAVEFORM HELPERS
  function automatic logic [7:0] crc8(input logic bits [$]);
    logic [7:0] register;
    logic feedback;
    register = 8'd0;
    foreach (bits[k]) begin
      feedback = register[7] ^ bits[k];
      register = {register[6:0], 1'b0} ^ (feedback ? 8'h07 : 8'h00);
    end
    return register;
  endfunction

  function automatic logic [8:0] seed_value(input int index);
    case (index)
      0: return 9'h1FF;
      1: return 9'h0F0;
      2: return 9'h17F;
      default: return 9'h0AA;
    endcase
  endfunction

  typedef logic bit_queue_t [$];
  typedef logic [7:0] byte_queue_t [$];

  function automatic bit_queue_t phr_bits(input int rate, input int length, input int seed, input logic [7:0] hcs_error);
    bit_queue_t bits;
    logic [7:0] hcs;
    for (int k = 4; k >= 0; k--) bits.push_back(1'((rate >> k) & 1));
    bits.push_back(1'b0);
    for (int k = 10; k >= 0; k--) bits.push_back(1'((length >> k) & 1));
    bits.push_back(1'b0);
    for (int k = 1; k >= 0; k--) bits.push_back(1'((seed >> k) & 1));
    bits.push_back(1'b0);
    bits.push_back(1'b0);
    hcs = crc8(bits) ^ hcs_error;
    for (int k = 7; k >= 0; k--) bits.push_back(hcs[k]);
    for (int k = 0; k < 6; k++) bits.push_back(1'b0);
    return bits;
  endfunction

  // Scrambled data, six tail bits, then scrambled pad bits up to the symbol boundary.
  function automatic bit_queue_t psdu_bits(input byte_queue_t data, input int seed, input int data_bits);
    bit_queue_t bits;
    logic [8:0] state;
    int total;
    int pad;
    state = seed_value(seed);
    total = 8 * data.size() + 6;
    pad = (data_bits - (total % data_bits)) % data_bits;
    foreach (data[n]) begin
      for (int k = 0; k < 8; k++) begin
        bits.push_back(data[n][k] ^ state[8]);
        state = {state[7:0], state[8] ^ state[4]};
      end
    end
    for (int k = 0; k < 6; k++) bits.push_back(1'b0);
    for (int k = 0; k < pad; k++) begin
      bits.push_back(state[8]);
      state = {state[7:0], state[8] ^ state[4]};
    end
    return bits;
  endfunction

  // EXPECTED AND OBSERVED
  typedef struct packed {
    logic       ok;
    logic [1:0] mcs;
    logic [10:0] length;
  } header_t;

  header_t     expected_headers [$];
  logic [12:0] expected_bytes [4][$];      // {first, last, channel, data}
  int          expected_frames [4];
  int          frames_seen [4];
  int          bytes_seen = 0;
  int          headers_seen = 0;

  always @(posedge clock) begin
    if (reset_n && phr_valid) begin
      headers_seen++;
      if (expected_headers.size() == 0) begin
        fail("unexpected phr_valid");
      end else begin
        header_t expected;
        expected = expected_headers.pop_front();
        if (phr_ok !== expected.ok) fail($sformatf("phr_ok %0b, expected %0b", phr_ok, expected.ok));
        if (expected.ok && ((phr_mcs !== expected.mcs) || (phr_length !== expected.length)))
          fail($sformatf("PHR fields mcs %0d L %0d, expected %0d %0d", phr_mcs, phr_length, expected.mcs,
                         expected.length));
      end
    end
    if (reset_n && byte_valid) begin
      logic [12:0] observed;
      bytes_seen++;
      observed = {byte_first, byte_last, byte_channel, byte_data};
      if (expected_bytes[byte_channel].size() == 0) begin
        fail($sformatf("unexpected byte %02h on channel %0d", byte_data, byte_channel));
      end else begin
        logic [12:0] expected;
        expected = expected_bytes[byte_channel].pop_front();
        if (observed !== expected) fail($sformatf("byte %04h, expected %04h", observed, expected));
      end
    end
    if (reset_n && frame_done) begin
      frames_seen[frame_done_channel]++;
      if (!(byte_valid && byte_last && (byte_channel == frame_done_channel)))
        fail("frame_done without the last byte");
    end
  end

  // STIMULUS
  task automatic send_bits(input int channel, input int kind, input bit_queue_t bits, input int first,
                           input int gap_percent);
    @(posedge clock);
    #1;
    job_channel = 2'(channel);
    job_kind = 2'(kind);
    job_first = 1'(first);
    foreach (bits[k]) begin
      while ($urandom_range(99) < gap_percent) begin
        bit_valid = 1'b0;
        @(posedge clock);
        #1;
      end
      bit_valid = 1'b1;
      bit_value = bits[k];
      @(posedge clock);
      #1;
    end
    bit_valid = 1'b0;
    repeat (3) @(posedge clock);
  endtask

  task automatic abort(input int channel);
    @(posedge clock);
    #1;
    abort_valid = 1'b1;
    abort_channel = 2'(channel);
    @(posedge clock);
    #1;
    abort_valid = 1'b0;
  endtask

  function automatic int data_bits(input int mcs);
    return 12 << mcs;
  endfunction

  // A frame of the header unit's view: its PHR bits, then its PSDU bits in symbol-sized slices.
  typedef struct {
    int channel;
    int mcs;
    int length;
    int seed;
    bit_queue_t psdu;
    int position;
  } frame_t;

  frame_t frames [$];

  function automatic byte_queue_t random_data(input int length);
    byte_queue_t data;
    for (int n = 0; n < length; n++) data.push_back(8'($urandom));
    return data;
  endfunction

  task automatic expect_frame(input int channel, input int mcs, input byte_queue_t data);
    header_t header;
    header.ok = 1'b1;
    header.mcs = 2'(mcs);
    header.length = 11'(data.size());
    expected_headers.push_back(header);
    foreach (data[n]) begin
      expected_bytes[channel].push_back({n == 0, n == data.size() - 1, 2'(channel), data[n]});
    end
    expected_frames[channel]++;
  endtask

  task automatic start_frame(input int channel, input int mcs, input int length, input int seed, input int gap);
    byte_queue_t data;
    frame_t frame;
    data = random_data(length);
    expect_frame(channel, mcs, data);
    send_bits(channel, 1, phr_bits(mcs, length, seed, 8'h00), 0, gap);
    frame.channel = channel;
    frame.mcs = mcs;
    frame.length = length;
    frame.seed = seed;
    frame.psdu = psdu_bits(data, seed, data_bits(mcs));
    frame.position = 0;
    frames.push_back(frame);
  endtask

  // Sends one symbol of each open frame in turn, the way jobs of several channels interleave.
  task automatic run_frames(input int gap);
    while (frames.size() != 0) begin
      for (int f = 0; f < frames.size(); f++) begin
        bit_queue_t slice;
        int steps;
        steps = data_bits(frames[f].mcs);
        for (int k = 0; k < steps; k++) slice.push_back(frames[f].psdu[frames[f].position + k]);
        send_bits(frames[f].channel, 2, slice, frames[f].position == 0, gap);
        frames[f].position += steps;
      end
      for (int f = frames.size() - 1; f >= 0; f--) begin
        if (frames[f].position >= frames[f].psdu.size()) frames.delete(f);
      end
    end
  endtask

  task automatic expect_bad_header();
    header_t header;
    header.ok = 1'b0;
    header.mcs = 2'd0;
    header.length = 11'd0;
    expected_headers.push_back(header);
  endtask

  initial begin
    repeat (5) @(posedge clock);
    #1;
    reset_n = 1'b1;

    // One frame per MCS and seed, one channel at a time
    for (int mcs = 0; mcs < 4; mcs++) begin
      start_frame(mcs, mcs, 3 + 7 * mcs, 3 - mcs, 20);
      run_frames(20);
    end

    // Four channels interleaved, every seed, bits on every cycle
    start_frame(0, 3, 60, 0, 0);
    start_frame(1, 1, 1, 1, 0);
    start_frame(2, 0, 2, 2, 0);
    start_frame(3, 2, 17, 3, 0);
    run_frames(0);

    // Bad HCS: no bytes follow, the PSDU bits are dropped
    expect_bad_header();
    send_bits(1, 1, phr_bits(1, 12, 0, 8'h10), 0, 10);
    send_bits(1, 2, psdu_bits(random_data(12), 0, 24), 1, 10);

    // Rate 5 and L = 0 are invalid even with a good HCS
    expect_bad_header();
    send_bits(2, 1, phr_bits(5, 12, 0, 8'h00), 0, 10);
    expect_bad_header();
    send_bits(2, 1, phr_bits(2, 0, 1, 8'h00), 0, 10);

    // An abort in mid-frame drops the channel's state, and the next frame decodes from its PHR
    begin
      byte_queue_t data;
      bit_queue_t bits;
      header_t header;
      data = random_data(40);
      header.ok = 1'b1;
      header.mcs = 2'd3;
      header.length = 11'd40;
      expected_headers.push_back(header);
      for (int n = 0; n < 12; n++) expected_bytes[3].push_back({n == 0, 1'b0, 2'd3, data[n]});
      send_bits(3, 1, phr_bits(3, 40, 2, 8'h00), 0, 0);
      bits = psdu_bits(data, 2, 96);
      bits = bits[0:99];
      send_bits(3, 2, bits, 1, 5);
      abort(3);
      start_frame(3, 0, 5, 1, 5);
      run_frames(5);
    end

    // A PHR at the largest length
    begin
      header_t header;
      header.ok = 1'b1;
      header.mcs = 2'd0;
      header.length = 11'd2047;
      expected_headers.push_back(header);
      send_bits(0, 1, phr_bits(0, 2047, 0, 8'h00), 0, 0);
      abort(0);
    end

    repeat (10) @(posedge clock);

    if (expected_headers.size() != 0) fail($sformatf("%0d PHR results missing", expected_headers.size()));
    for (int c = 0; c < 4; c++) begin
      if (expected_bytes[c].size() != 0) fail($sformatf("channel %0d: %0d bytes missing", c, expected_bytes[c].size()));
      if (frames_seen[c] != expected_frames[c])
        fail($sformatf("channel %0d: %0d frames done, expected %0d", c, frames_seen[c], expected_frames[c]));
    end
    $display("hdr: %0d PHR results, %0d bytes checked", headers_seen, bytes_seen);
    if (errors == 0) $display("UNIT PASS");
    else $display("UNIT FAIL");
    $finish;
  end

endmodule
