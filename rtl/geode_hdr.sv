// Header unit: PHR check, PSDU descrambling and byte packing per channel.
module geode_hdr
  import geode_phy_pkg::*;
(
  input  logic        clock,
  input  logic        reset_n,
  input  logic        scan_enable,

  input  logic [1:0]  job_channel,
  input  logic [1:0]  job_kind,
  input  logic        job_first,

  input  logic        bit_valid,
  input  logic        bit_value,

  input  logic        abort_valid,
  input  logic [1:0]  abort_channel,

  output logic        phr_valid,
  output logic        phr_ok,
  output logic [1:0]  phr_mcs,
  output logic [10:0] phr_length,

  output logic        byte_valid,
  output logic [7:0]  byte_data,
  output logic [1:0]  byte_channel,
  output logic        byte_first,
  output logic        byte_last,

  output logic        frame_done,
  output logic [1:0]  frame_done_channel
);

  localparam logic [1:0] KIND_PHR = 2'd1;
  localparam logic [1:0] KIND_PSDU = 2'd2;

  // PHR bit positions
  localparam logic [5:0] RATE_LAST = 6'd4;
  localparam logic [5:0] LENGTH_FIRST = 6'd6;
  localparam logic [5:0] LENGTH_LAST = 6'd16;
  localparam logic [5:0] SEED_FIRST = 6'd18;
  localparam logic [5:0] SEED_LAST = 6'd19;
  localparam logic [5:0] HCS_LAST = 6'd29;
  localparam logic [5:0] PHR_LAST = 6'd35;

  typedef enum logic [1:0] {
    MODE_IDLE,
    MODE_PHR,
    MODE_PSDU
  } mode_t;

  // CHANNEL STATE
  // The same registers serve the PHR and the PSDU: the bit counter, the CRC or scrambler, and the
  // rate field or the byte being packed.
  mode_t       mode [4];
  logic [5:0]  bit_count [4];
  logic [8:0]  shift_register [4];         // HCS remainder in [7:0], then the PN9 state
  logic [7:0]  field [4];                  // rate field, then the byte being packed
  logic [10:0] length [4];                 // L, then the bytes still to come
  logic [1:0]  seed [4];
  logic [3:0]  first_pending;

  // BIT STEP
  mode_t       current_mode;
  logic [5:0]  current_count;
  logic [7:0]  current_shift;
  logic [4:0]  current_field;
  logic [10:0] current_length;
  logic [1:0]  current_seed;

  logic        phr_bit;
  logic        psdu_bit;
  logic [7:0]  crc_next;
  logic        header_ok;
  logic        descrambled;
  logic [7:0]  packed_byte;
  logic        byte_complete;
  logic        frame_complete;

  always_comb begin
    current_mode = mode[job_channel];
    current_count = bit_count[job_channel];
    current_shift = shift_register[job_channel][7:0];
    current_field = field[job_channel][4:0];
    current_length = length[job_channel];
    current_seed = seed[job_channel];

    // A PHR bit that finds no collection open starts one, so a lost frame state never shifts the header.
    phr_bit = bit_valid && (job_kind == KIND_PHR);
    psdu_bit = bit_valid && (job_kind == KIND_PSDU) && (current_mode == MODE_PSDU);
    if (current_mode != MODE_PHR) begin
      current_count = 6'd0;
      current_shift = 8'd0;
    end

    // HCS remainder over b0 to b29, zero when the HCS matches b0 to b21
    crc_next = {current_shift[6:0], 1'b0} ^ ((current_shift[7] ^ bit_value) ? 8'h07 : 8'h00);
    header_ok = (current_shift == 8'd0) && (current_field[4:2] == 3'd0) && (current_length != 11'd0);

    descrambled = bit_value ^ shift_register[job_channel][8];
    packed_byte = {descrambled, field[job_channel][7:1]};
    byte_complete = bit_count[job_channel][2:0] == 3'd7;
    frame_complete = length[job_channel] == 11'd1;
  end

  // CLOCK GATES
  // Both gates stay open during reset, so that their registers take their reset values in simulation.
  logic state_clock;

  geode_clock_gate state_gate (
    .clock      (clock),
    .enable     (!reset_n || bit_valid || abort_valid),
    .test_enable(scan_enable),
    .gated_clock(state_clock)
  );

  always_ff @(posedge state_clock or negedge reset_n) begin
    if (!reset_n) begin
      for (int c = 0; c < 4; c++) begin
        mode[c] <= MODE_IDLE;
        bit_count[c] <= 6'd0;
        shift_register[c] <= 9'd0;
        field[c] <= 8'd0;
        length[c] <= 11'd0;
        seed[c] <= 2'd0;
      end
      first_pending <= 4'd0;
    end else begin
      if (phr_bit) begin
        mode[job_channel] <= MODE_PHR;
        bit_count[job_channel] <= current_count + 6'd1;
        if (current_count <= HCS_LAST) shift_register[job_channel] <= {1'b0, crc_next};
        if (current_count <= RATE_LAST) field[job_channel] <= {3'd0, current_field[3:0], bit_value};
        if ((current_count >= LENGTH_FIRST) && (current_count <= LENGTH_LAST)) begin
          length[job_channel] <= {current_length[9:0], bit_value};
        end
        if ((current_count >= SEED_FIRST) && (current_count <= SEED_LAST)) begin
          seed[job_channel] <= {current_seed[0], bit_value};
        end

        // Tail bits are not checked, they only close the collection.
        if (current_count == PHR_LAST) begin
          bit_count[job_channel] <= 6'd0;
          if (header_ok) begin
            mode[job_channel] <= MODE_PSDU;
            shift_register[job_channel] <= scrambler_seed(current_seed);
            first_pending[job_channel] <= 1'b1;
          end else begin
            mode[job_channel] <= MODE_IDLE;
          end
        end
      end else if (psdu_bit) begin
        shift_register[job_channel] <= {shift_register[job_channel][7:0],
                                        shift_register[job_channel][8] ^ shift_register[job_channel][4]};
        field[job_channel] <= packed_byte;
        bit_count[job_channel] <= {3'd0, bit_count[job_channel][2:0] + 3'd1};
        if (byte_complete) begin
          first_pending[job_channel] <= 1'b0;
          length[job_channel] <= length[job_channel] - 11'd1;
          if (frame_complete) mode[job_channel] <= MODE_IDLE;
        end
      end

      // An abort arrives between jobs, so it never meets a bit of its own channel.
      if (abort_valid) mode[abort_channel] <= MODE_IDLE;
    end
  end

  // OUTPUTS
  logic output_enable;
  logic output_clock;

  assign output_enable = !reset_n || phr_bit || psdu_bit;

  geode_clock_gate output_gate (
    .clock      (clock),
    .enable     (output_enable),
    .test_enable(scan_enable),
    .gated_clock(output_clock)
  );

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      phr_valid <= 1'b0;
      byte_valid <= 1'b0;
      frame_done <= 1'b0;
    end else begin
      phr_valid <= phr_bit && (current_count == PHR_LAST);
      byte_valid <= psdu_bit && byte_complete;
      frame_done <= psdu_bit && byte_complete && frame_complete;
    end
  end

  always_ff @(posedge output_clock or negedge reset_n) begin
    if (!reset_n) begin
      phr_ok <= 1'b0;
      phr_mcs <= 2'd0;
      phr_length <= 11'd0;
      byte_data <= 8'd0;
      byte_channel <= 2'd0;
      byte_first <= 1'b0;
      byte_last <= 1'b0;
      frame_done_channel <= 2'd0;
    end else begin
      if (phr_bit && (current_count == PHR_LAST)) begin
        phr_ok <= header_ok;
        phr_mcs <= current_field[1:0];
        phr_length <= current_length;
      end
      if (psdu_bit && byte_complete) begin
        byte_data <= packed_byte;
        byte_channel <= job_channel;
        byte_first <= first_pending[job_channel];
        byte_last <= frame_complete;
        frame_done_channel <= job_channel;
      end
    end
  end

  // job_first is not needed: every PHR bit is released in the PHR's last job.
  logic unused_job_first;
  assign unused_job_first = job_first;

endmodule
