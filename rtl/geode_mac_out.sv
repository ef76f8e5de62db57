// Output FIFO and the valid/ready byte stream to the MAC, with abort markers.
module geode_mac_out (
  input  logic       clock,
  input  logic       reset_n,
  input  logic       scan_enable,

  input  logic       byte_valid,
  input  logic [7:0] byte_data,
  input  logic [1:0] byte_channel,
  input  logic       byte_first,
  input  logic       byte_last,

  input  logic       abort_valid,
  input  logic [1:0] abort_channel,

  output logic [5:0] fifo_free,

  output logic       mac_valid,
  output logic [7:0] mac_data,
  output logic [1:0] mac_chan,
  output logic       mac_first,
  output logic       mac_last,
  output logic       mac_error,
  input  logic       mac_ready
);

  // The output register is one of the 32 entries, so the array holds 31.
  localparam int ARRAY_DEPTH = 31;
  localparam logic [5:0] ENTRIES = 6'd32;

  typedef struct packed {
    logic       error;
    logic       last;
    logic       first;
    logic [1:0] channel;
    logic [7:0] data;
  } entry_t;

  // One-hot pointers keep the read mux and the write enables free of a wide address decode.
  entry_t     storage [ARRAY_DEPTH];
  logic [ARRAY_DEPTH-1:0] write_select;
  logic [ARRAY_DEPTH-1:0] read_select;
  logic [4:0] stored;                      // entries in the array
  logic [3:0] frame_open;                  // first byte entered, last not yet
  logic [3:0] marker_pending;

  // WRITE SELECT
  // Bytes come at most every eighth cycle, so markers take the free cycles between them.
  logic       array_full;
  logic       marker_write;
  logic [1:0] marker_channel;
  logic       write;
  entry_t     write_entry;

  always_comb begin
    array_full = stored == 5'(ARRAY_DEPTH);

    marker_channel = 2'd0;
    for (int c = 3; c >= 0; c--) begin
      if (marker_pending[c]) marker_channel = 2'(c);
    end
    marker_write = !byte_valid && (marker_pending != 4'd0) && !array_full;

    write = (byte_valid || marker_write) && !array_full;
    if (byte_valid) begin
      write_entry = {1'b0, byte_last, byte_first, byte_channel, byte_data};
    end else begin
      write_entry = {1'b1, 1'b1, 1'b0, marker_channel, 8'd0};
    end
  end

  // FRAME TRACKING
  logic [3:0] open_after_byte;

  always_comb begin
    open_after_byte = frame_open;
    if (byte_valid) begin
      if (byte_first) open_after_byte[byte_channel] = !byte_last;
      else if (byte_last) open_after_byte[byte_channel] = 1'b0;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      frame_open <= 4'd0;
      marker_pending <= 4'd0;
    end else begin
      frame_open <= open_after_byte;
      if (marker_write) marker_pending[marker_channel] <= 1'b0;
      if (abort_valid && open_after_byte[abort_channel]) begin
        frame_open[abort_channel] <= 1'b0;
        marker_pending[abort_channel] <= 1'b1;
      end
    end
  end

  // ARRAY
  logic array_clock;

  geode_clock_gate array_gate (
    .clock      (clock),
    .enable     (write),
    .test_enable(scan_enable),
    .gated_clock(array_clock)
  );

  always_ff @(posedge array_clock) begin
    for (int k = 0; k < ARRAY_DEPTH; k++) begin
      if (write && write_select[k]) storage[k] <= write_entry;
    end
  end

  entry_t head;

  always_comb begin
    head = '0;
    for (int k = 0; k < ARRAY_DEPTH; k++) begin
      head = head | (read_select[k] ? storage[k] : '0);
    end
  end

  // POINTERS AND OUTPUT
  logic load;
  logic valid_next;
  logic [4:0] stored_next;

  always_comb begin
    load = (stored != 5'd0) && (!mac_valid || mac_ready);
    valid_next = load || (mac_valid && !mac_ready);
    stored_next = stored + 5'(write) - 5'(load);
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      write_select <= ARRAY_DEPTH'(1);
      read_select <= ARRAY_DEPTH'(1);
      stored <= 5'd0;
      mac_valid <= 1'b0;
      fifo_free <= ENTRIES;
    end else begin
      if (write) write_select <= {write_select[ARRAY_DEPTH-2:0], write_select[ARRAY_DEPTH-1]};
      if (load) read_select <= {read_select[ARRAY_DEPTH-2:0], read_select[ARRAY_DEPTH-1]};
      stored <= stored_next;
      mac_valid <= valid_next;
      fifo_free <= ENTRIES - 6'(stored_next) - 6'(valid_next);
    end
  end

  logic output_clock;

  // Open during reset, so that the output registers take their reset values in simulation.
  geode_clock_gate output_gate (
    .clock      (clock),
    .enable     (!reset_n || (stored != 5'd0)),
    .test_enable(scan_enable),
    .gated_clock(output_clock)
  );

  always_ff @(posedge output_clock or negedge reset_n) begin
    if (!reset_n) begin
      mac_data <= 8'd0;
      mac_chan <= 2'd0;
      mac_first <= 1'b0;
      mac_last <= 1'b0;
      mac_error <= 1'b0;
    end else if (load) begin
      mac_data <= head.data;
      mac_chan <= head.channel;
      mac_first <= head.first;
      mac_last <= head.last;
      mac_error <= head.error;
    end
  end

endmodule
