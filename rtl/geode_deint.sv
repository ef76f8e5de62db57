// Symbol deinterleaver between the demapper and the Viterbi decoder.
module geode_deint
  import geode_phy_pkg::*;
(
  input  logic       clock,
  input  logic       reset_n,
  input  logic       scan_enable,
  input  logic [1:0] job_mcs,
  input  logic       coded_valid,
  input  logic [3:0] coded_soft,
  input  logic       coded_last,
  output logic       pair_valid,
  output logic [3:0] pair_soft0,
  output logic [3:0] pair_soft1,
  output logic       pair_last,
  input  logic       pair_ready
);

  localparam int FIFO_DEPTH = 4;

  // MEMORY AND CLOCK GATES
  logic        ram_enable;
  logic        ram_write;
  logic [7:0]  ram_address;
  logic [31:0] pack;
  logic [31:0] ram_read_data;

  geode_sram_256x32 deint_ram (
    .clock(clock),
    .enable(ram_enable),
    .write(ram_write),
    .address(ram_address),
    .write_data(pack),
    .read_data(ram_read_data)
  );

  logic pack_clock;
  logic return_valid;
  logic return_clock;

  geode_clock_gate pack_gate (
    .clock(clock),
    .enable(coded_valid),
    .test_enable(scan_enable),
    .gated_clock(pack_clock)
  );

  geode_clock_gate return_gate (
    .clock(clock),
    .enable(return_valid),
    .test_enable(scan_enable),
    .gated_clock(return_clock)
  );

  // WRITE SIDE
  // Soft bit p of a symbol goes to nibble p mod 8 of word p / 8 in the write half. The word is
  // written in the cycle after its eighth soft bit.
  logic       write_half;
  logic [7:0] write_position;
  logic       write_pending;
  logic [7:0] write_address;
  logic       write_closes;
  logic [1:0] half_ready;
  logic [1:0] half_mcs [2];

  always_ff @(posedge pack_clock) begin
    pack <= {coded_soft, pack[31:4]};
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      write_half <= 1'b0;
      write_position <= '0;
      write_pending <= 1'b0;
      write_address <= '0;
      write_closes <= 1'b0;
      half_mcs[0] <= '0;
      half_mcs[1] <= '0;
    end else begin
      write_pending <= coded_valid && write_position[2:0] == 3'd7;
      if (coded_valid) begin
        write_address <= {write_half, 2'b00, write_position[7:3]};
        write_closes <= coded_last;
        if (coded_last) begin
          write_position <= '0;
          write_half <= ~write_half;
          half_mcs[write_half] <= job_mcs;
        end else begin
          write_position <= write_position + 8'd1;
        end
      end
    end
  end

  // READ SIDE
  // Step s reads positions i(2 s) = (N_cbps / 12) column + row and i(2 s + 1), one column further,
  // with column = 2 s mod 12 and row = 2 s / 12.
  logic       read_busy;
  logic       read_half;
  logic [1:0] read_mcs;
  logic [6:0] read_step;
  logic [3:0] read_column;
  logic [3:0] read_row;
  logic       read_second;
  logic [7:0] first_position;
  logic [7:0] second_position;
  logic [7:0] read_position;
  logic       read_issue;
  logic       read_final;
  logic [6:0] last_step;
  logic [2:0] fifo_count;
  logic [2:0] in_flight;
  logic       fifo_push;
  logic       fifo_pop;

  assign first_position = 8'({read_column, 4'd0} >> (3 - read_mcs)) + 8'(read_row);
  assign second_position = first_position + (8'd2 << read_mcs);
  assign read_position = read_second ? second_position : first_position;
  assign last_step = 7'(coded_bits_per_symbol(read_mcs) >> 1) - 7'd1;
  assign read_final = read_second && read_step == last_step;
  assign read_issue = read_busy && !write_pending && (read_second || fifo_count + in_flight < 3'(FIFO_DEPTH));

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      read_busy <= 1'b0;
      read_half <= 1'b0;
      read_mcs <= '0;
      read_step <= '0;
      read_column <= '0;
      read_row <= '0;
      read_second <= 1'b0;
      half_ready <= '0;
    end else begin
      if (write_pending && write_closes) half_ready[write_address[7]] <= 1'b1;

      if (!read_busy && half_ready[read_half]) begin
        read_busy <= 1'b1;
        read_mcs <= half_mcs[read_half];
        read_step <= '0;
        read_column <= '0;
        read_row <= '0;
        read_second <= 1'b0;
      end else if (read_issue) begin
        read_second <= ~read_second;
        if (read_second) begin
          read_step <= read_step + 7'd1;
          if (read_column == 4'd10) begin
            read_column <= '0;
            read_row <= read_row + 4'd1;
          end else begin
            read_column <= read_column + 4'd2;
          end
        end
        if (read_final) begin
          read_busy <= 1'b0;
          half_ready[read_half] <= 1'b0;
          read_half <= ~read_half;
        end
      end
    end
  end

  // Writes take the port first, and a read that meets one waits a cycle.
  always_comb begin
    ram_enable = write_pending || read_issue;
    ram_write = write_pending;
    ram_address = write_pending ? write_address : {read_half, 2'b00, read_position[7:3]};
  end

  // READ RETURN
  logic       return_valid_1;
  logic       return_second_1;
  logic       return_second;
  logic [2:0] return_nibble_1;
  logic [2:0] return_nibble;
  logic       return_last_1;
  logic       return_last;
  logic [3:0] return_soft;
  logic [3:0] held_soft0;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      return_valid_1 <= 1'b0;
      return_valid <= 1'b0;
      return_second_1 <= 1'b0;
      return_second <= 1'b0;
      return_nibble_1 <= '0;
      return_nibble <= '0;
      return_last_1 <= 1'b0;
      return_last <= 1'b0;
    end else begin
      return_valid_1 <= read_issue;
      return_second_1 <= read_second;
      return_nibble_1 <= read_position[2:0];
      return_last_1 <= read_final;
      return_valid <= return_valid_1;
      return_second <= return_second_1;
      return_nibble <= return_nibble_1;
      return_last <= return_last_1;
    end
  end

  assign return_soft = ram_read_data[4 * return_nibble +: 4];
  assign fifo_push = return_valid && return_second;

  always_ff @(posedge return_clock) begin
    if (!return_second) held_soft0 <= return_soft;
  end

  // PAIR FIFO
  // Credits count the pairs already read or on their way, so the FIFO never overflows.
  logic [8:0] fifo_entry [FIFO_DEPTH];
  logic [1:0] fifo_write_pointer;
  logic [1:0] fifo_read_pointer;

  assign fifo_pop = pair_valid && pair_ready;

  always_ff @(posedge return_clock) begin
    if (fifo_push) fifo_entry[fifo_write_pointer] <= {return_last, return_soft, held_soft0};
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      fifo_write_pointer <= '0;
      fifo_read_pointer <= '0;
      fifo_count <= '0;
      in_flight <= '0;
    end else begin
      if (fifo_push) fifo_write_pointer <= fifo_write_pointer + 2'd1;
      if (fifo_pop) fifo_read_pointer <= fifo_read_pointer + 2'd1;
      fifo_count <= fifo_count + 3'(fifo_push) - 3'(fifo_pop);
      in_flight <= in_flight + 3'(read_issue && !read_second) - 3'(fifo_push);
    end
  end

  assign pair_valid = fifo_count != 3'd0;
  assign {pair_last, pair_soft1, pair_soft0} = fifo_entry[fifo_read_pointer];

  // ASSERTIONS
  assert property (@(posedge clock) disable iff (!reset_n) coded_valid && coded_last |-> write_position == coded_bits_per_symbol(job_mcs) - 8'd1);
  assert property (@(posedge clock) disable iff (!reset_n) coded_valid && write_position == 8'd0 |-> !half_ready[write_half] && !(read_busy && read_half == write_half));

endmodule
