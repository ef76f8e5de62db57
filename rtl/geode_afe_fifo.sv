// Eight-word input FIFO from the channelizer clock into the core clock.
module geode_afe_fifo (
  input  logic        afe_clock,
  input  logic        afe_rst_n,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        afe_valid,
  input  logic [1:0]  afe_chan,
  input  logic [63:0] afe_data,
  input  logic        clock,
  input  logic        reset_n,           // the FIFO makes its own side resets
  input  logic        scan_enable,
  output logic        sample_valid,
  output logic [1:0]  sample_channel,
  output logic [63:0] sample_data,
  output logic        overflow_event,
  output logic [16:0] overflow_drops,
  output logic        sample_gap
);

  localparam int DEPTH = 8;
  localparam int WORD_BITS = 66;

  // SIDE RESETS
  // Either reset holds both sides, so the pointers of the two sides always restart together.
  logic combined_reset_n;
  logic write_reset_n;
  logic read_reset_n;

  assign combined_reset_n = rst_n & afe_rst_n;

  geode_reset_synchronizer write_reset (
    .clock(afe_clock),
    .reset_in_n(combined_reset_n),
    .test_mode(test_mode),
    .reset_out_n(write_reset_n)
  );

  geode_reset_synchronizer read_reset (
    .clock(clock),
    .reset_in_n(combined_reset_n),
    .test_mode(test_mode),
    .reset_out_n(read_reset_n)
  );

  // READ SIDE RELEASE
  logic read_released;
  logic read_released_seen;

  always_ff @(posedge clock or negedge read_reset_n) begin
    if (!read_reset_n) begin
      read_released <= 1'b0;
    end else begin
      read_released <= 1'b1;
    end
  end

  geode_synchronizer read_released_sync (
    .clock(afe_clock),
    .reset_n(write_reset_n),
    .data_in(read_released),
    .data_out(read_released_seen)
  );

  assign sample_gap = ~read_released;

  // POINTER CROSSINGS
  logic [3:0] write_binary;
  logic [3:0] write_gray;
  logic [3:0] write_gray_seen;
  logic [3:0] read_binary;
  logic [3:0] read_gray;
  logic [3:0] read_gray_seen;

  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_pointer_sync
    geode_synchronizer write_pointer_sync (
      .clock(clock),
      .reset_n(read_reset_n),
      .data_in(write_gray[bit_index]),
      .data_out(write_gray_seen[bit_index])
    );

    geode_synchronizer read_pointer_sync (
      .clock(afe_clock),
      .reset_n(write_reset_n),
      .data_in(read_gray[bit_index]),
      .data_out(read_gray_seen[bit_index])
    );
  end

  // WRITE SIDE
  logic       full;
  logic       take;
  logic       push;
  logic       drop;
  logic [3:0] write_binary_next;
  logic [16:0] overflow_binary;
  logic [16:0] overflow_binary_next;
  logic [16:0] overflow_gray;

  assign full = write_gray == {~read_gray_seen[3:2], read_gray_seen[1:0]};
  assign take = afe_valid & read_released_seen;
  assign push = take & ~full;
  assign drop = take & full;
  assign write_binary_next = write_binary + 4'd1;
  assign overflow_binary_next = overflow_binary + 17'd1;

  always_ff @(posedge afe_clock or negedge write_reset_n) begin
    if (!write_reset_n) begin
      write_binary <= 4'd0;
      write_gray <= 4'd0;
    end else if (push) begin
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  // Dropped words are counted in Gray code, so that any number of them, in consecutive afe
  // cycles or while the core clock is stopped, crosses without loss.
  always_ff @(posedge afe_clock or negedge write_reset_n) begin
    if (!write_reset_n) begin
      overflow_binary <= 17'd0;
      overflow_gray <= 17'd0;
    end else if (drop) begin
      overflow_binary <= overflow_binary_next;
      overflow_gray <= overflow_binary_next ^ (overflow_binary_next >> 1);
    end
  end

  // WORD STORAGE
  // Each word register has its own clock gate, opened only for the write of that word.
  logic [WORD_BITS-1:0] words [DEPTH];

  for (genvar word_index = 0; word_index < DEPTH; word_index++) begin : g_word
    logic word_clock;

    geode_clock_gate word_gate (
      .clock(afe_clock),
      .enable(push && write_binary[2:0] == 3'(word_index)),
      .test_enable(scan_enable),
      .gated_clock(word_clock)
    );

    logic [WORD_BITS-1:0] word;

    always_ff @(posedge word_clock) begin
      word <= {afe_chan, afe_data};
    end

    assign words[word_index] = word;
  end

  // READ SIDE
  logic       empty;
  logic       pop;
  logic [3:0] read_binary_next;
  logic       output_clock;

  assign empty = read_gray == write_gray_seen;
  assign pop = ~empty;
  assign read_binary_next = read_binary + 4'd1;

  always_ff @(posedge clock or negedge read_reset_n) begin
    if (!read_reset_n) begin
      read_binary <= 4'd0;
      read_gray <= 4'd0;
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= pop;
      if (pop) begin
        read_binary <= read_binary_next;
        read_gray <= read_binary_next ^ (read_binary_next >> 1);
      end
    end
  end

  geode_clock_gate output_gate (
    .clock(clock),
    .enable(pop),
    .test_enable(scan_enable),
    .gated_clock(output_clock)
  );

  // The word was written at least two core cycles before its pointer arrived through the synchronizers.
  always_ff @(posedge output_clock) begin
    {sample_channel, sample_data} <= words[read_binary[2:0]];
  end

  // OVERFLOW EVENTS
  // The count is 17 bits wide so that it cannot wrap while the core clock is held for the
  // 65,535 drops that saturate OVERFLOW_COUNT; the core side passes on each new difference whole.
  logic [16:0] overflow_gray_seen;
  logic [16:0] overflow_seen_binary;
  logic [16:0] overflow_reported;

  for (genvar bit_index = 0; bit_index < 17; bit_index++) begin : g_overflow_sync
    geode_synchronizer overflow_sync (
      .clock(clock),
      .reset_n(read_reset_n),
      .data_in(overflow_gray[bit_index]),
      .data_out(overflow_gray_seen[bit_index])
    );
  end

  always_comb begin
    for (int bit_index = 0; bit_index < 17; bit_index++) begin
      overflow_seen_binary[bit_index] = ^(overflow_gray_seen >> bit_index);
    end
  end

  always_ff @(posedge clock or negedge read_reset_n) begin
    if (!read_reset_n) begin
      overflow_reported <= 17'd0;
      overflow_drops <= 17'd0;
      overflow_event <= 1'b0;
    end else begin
      overflow_reported <= overflow_seen_binary;
      overflow_drops <= overflow_seen_binary - overflow_reported;
      overflow_event <= overflow_seen_binary != overflow_reported;
    end
  end

endmodule
