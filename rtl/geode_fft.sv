// 128-point FFT of both branches of a job, with its two banks and the tone read port.
module geode_fft (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        scan_enable,
  input  logic        fft_start,
  input  logic [1:0]  job_channel,
  input  logic [23:0] job_window,
  output logic        fft_done,
  output logic        fft_read_request,
  output logic [1:0]  fft_read_channel,
  output logic [8:0]  fft_read_address,
  input  logic        fft_read_grant,
  input  logic        fft_read_valid,
  input  logic [63:0] fft_read_data,
  output logic        rotate_valid_in,
  output logic [6:0]  rotate_offset,
  output logic [63:0] rotate_data_in,
  input  logic        rotate_valid_out,
  input  logic [63:0] rotate_data_out,
  input  logic        tone_read_request,
  input  logic [6:0]  tone_read_bin,
  output logic        tone_read_valid,
  output logic [31:0] tone_y0,
  output logic [31:0] tone_y1
);

  // ELEMENT ORDER
  // A pass is coded 0 to 3 for passes 1 to 4. Element i of a pass is read (and its output
  // written) at this working address. Pass 1 uses it for the ring offset n.
  function automatic logic [6:0] element_address(logic [1:0] pass, logic [6:0] index);
    case (pass)
      2'd0: return {index[1:0], index[6:2]};
      2'd1: return {index[6:5], index[1:0], index[4:2]};
      2'd2: return {index[6:3], index[1:0], index[2]};
      default: return index;
    endcase
  endfunction

  function automatic logic [6:0] element_index(logic [1:0] pass, logic [6:0] address);
    case (pass)
      2'd0: return {address[4:0], address[6:5]};
      2'd1: return {address[6:5], address[2:0], address[4:3]};
      2'd2: return {address[6:3], address[0], address[2:1]};
      default: return address;
    endcase
  endfunction

  // Digit reversal from the in-place position to the bin number.
  function automatic logic [6:0] bin_number(logic [6:0] position);
    return {position[0], position[2:1], position[4:3], position[6:5]};
  endfunction

  // Pass 1 samples enter the lanes as 2 d, in the 18-bit format of the multiplier's output.
  function automatic logic [35:0] widen(logic [31:0] value);
    return {value[31], value[31:16], 1'b0, value[15], value[15:0], 1'b0};
  endfunction

  // CLOCK GATE
  logic busy;
  logic tone_go;
  logic tone_pending;
  logic datapath_clock;

  geode_clock_gate datapath_gate (
    .clock(clock),
    .enable(busy || fft_start || tone_read_request || tone_pending),
    .test_enable(scan_enable),
    .gated_clock(datapath_clock)
  );

  // JOB CONTROL
  logic start;
  logic last_write;
  logic stage_one;
  logic start_reading;

  assign start = fft_start && !busy;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      busy <= 1'b0;
      fft_done <= 1'b0;
      stage_one <= 1'b0;
    end else begin
      fft_done <= last_write;
      if (start) begin
        busy <= 1'b1;
        stage_one <= 1'b1;
      end else begin
        if (last_write) begin
          busy <= 1'b0;
        end
        if (start_reading) begin
          stage_one <= 1'b0;
        end
      end
    end
  end

  // RING READS
  // Pass 1 reads offset n = j + 32 l for group j and element l, once each. A request is held
  // until it is granted.
  logic [6:0] ring_count;
  logic [8:0] ring_base;
  logic [6:0] ring_next_offset;
  logic       ring_grant;

  assign ring_grant = fft_read_request && fft_read_grant;
  assign ring_next_offset = element_address(2'd0, ring_count + 7'd1);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      fft_read_request <= 1'b0;
      fft_read_channel <= '0;
      fft_read_address <= '0;
      ring_count <= '0;
      ring_base <= '0;
      rotate_valid_in <= 1'b0;
      rotate_offset <= '0;
    end else begin
      rotate_valid_in <= ring_grant;
      if (ring_grant) begin
        rotate_offset <= element_address(2'd0, ring_count);
      end
      if (start) begin
        fft_read_request <= 1'b1;
        fft_read_channel <= job_channel;
        fft_read_address <= job_window[8:0];
        ring_count <= '0;
        ring_base <= job_window[8:0];
      end else if (ring_grant) begin
        fft_read_address <= ring_base + 9'(ring_next_offset);
        ring_count <= ring_count + 7'd1;
        if (ring_count == 7'd127) begin
          fft_read_request <= 1'b0;
        end
      end
    end
  end

  // Ring data reaches the derotator two cycles after its offset.
  always_ff @(posedge datapath_clock) begin
    rotate_data_in <= fft_read_data;
  end

  // BANK CONTROL
  logic       bank0_enable;
  logic       bank0_write;
  logic [7:0] bank0_address;
  logic [1:0] bank0_pass;
  logic       bank1_enable;
  logic       bank1_write;
  logic [7:0] bank1_address;
  logic [1:0] bank1_pass;
  logic       bank0_reading;
  logic       bank1_reading;
  logic       bank0_writing;
  logic       bank1_writing;

  assign bank0_reading = bank0_enable && !bank0_write;
  assign bank1_reading = bank1_enable && !bank1_write;
  assign bank0_writing = bank0_enable && bank0_write;
  assign bank1_writing = bank1_enable && bank1_write;

  logic       write_a_valid;
  logic [7:0] write_a_address;
  logic [1:0] write_a_pass;
  logic       write_b_valid;
  logic [7:0] write_b_address;
  logic [1:0] write_b_pass;
  logic       read_issue;
  logic [1:0] read_pass;
  logic [6:0] read_index;

  // Lane A writes bank 1 and reads bank 0, lane B follows one cycle later with the banks swapped.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      bank0_enable <= 1'b0;
      bank0_write <= 1'b0;
      bank0_address <= '0;
      bank0_pass <= '0;
      bank1_enable <= 1'b0;
      bank1_write <= 1'b0;
      bank1_address <= '0;
      bank1_pass <= '0;
    end else begin
      if (write_b_valid) begin
        bank0_enable <= 1'b1;
        bank0_write <= 1'b1;
        bank0_address <= write_b_address;
        bank0_pass <= write_b_pass;
      end else if (read_issue) begin
        bank0_enable <= 1'b1;
        bank0_write <= 1'b0;
        bank0_address <= {1'b0, element_address(read_pass, read_index)};
        bank0_pass <= read_pass;
      end else begin
        bank0_enable <= 1'b0;
        bank0_write <= 1'b0;
      end
      if (write_a_valid) begin
        bank1_enable <= 1'b1;
        bank1_write <= 1'b1;
        bank1_address <= write_a_address;
        bank1_pass <= write_a_pass;
      end else if (bank0_reading) begin
        bank1_enable <= 1'b1;
        bank1_write <= 1'b0;
        bank1_address <= bank0_address;
        bank1_pass <= bank0_pass;
      end else begin
        bank1_enable <= 1'b0;
        bank1_write <= 1'b0;
      end
    end
  end

  // READ SEQUENCE OF PASSES 2 TO 4
  // Bank 0 is read every other cycle. Pass 4 starts four cycles late, so that its shorter
  // radix-2 pipeline does not emit before pass 3's last group has.
  logic       reading;
  logic [2:0] read_wait;

  assign read_issue = (start_reading || reading) && (read_wait == 3'd0);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      reading <= 1'b0;
      read_pass <= '0;
      read_index <= '0;
      read_wait <= '0;
    end else if (start) begin
      reading <= 1'b0;
      read_pass <= 2'd1;
      read_index <= '0;
      read_wait <= '0;
    end else if (read_issue) begin
      reading <= 1'b1;
      read_index <= read_index + 7'd1;
      read_wait <= 3'd1;
      if (read_index == 7'd127) begin
        read_pass <= read_pass + 2'd1;
        if (read_pass == 2'd2) begin
          read_wait <= 3'd5;
        end
        if (read_pass == 2'd3) begin
          reading <= 1'b0;
        end
      end
    end else if (read_wait != 3'd0) begin
      read_wait <= read_wait - 3'd1;
    end
  end

  // READ PIPELINE
  logic [5:1] read0_delay;
  logic [1:0] read0_pass [5:1];

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      read0_delay <= '0;
      for (int k = 1; k <= 5; k++) begin
        read0_pass[k] <= '0;
      end
    end else begin
      read0_delay <= {read0_delay[4:1], bank0_reading};
      read0_pass[1] <= bank0_pass;
      for (int k = 2; k <= 5; k++) begin
        read0_pass[k] <= read0_pass[k-1];
      end
    end
  end

  // BANKS
  logic [31:0] bank0_data;
  logic [31:0] bank1_data;
  logic [31:0] lane_a_out;
  logic [31:0] lane_b_out;

  // The tone port drives the macro pins directly, so that its data comes two cycles after
  // the request.
  assign tone_go = tone_read_request && !busy;

  geode_sram_256x32 fft_bank0 (
    .clock(datapath_clock),
    .enable(bank0_enable || tone_go),
    .write(bank0_write && !tone_go),
    .address(tone_go ? {1'b1, tone_read_bin} : bank0_address),
    .write_data(lane_b_out),
    .read_data(bank0_data)
  );

  geode_sram_256x32 fft_bank1 (
    .clock(datapath_clock),
    .enable(bank1_enable || tone_go),
    .write(bank1_write && !tone_go),
    .address(tone_go ? {1'b1, tone_read_bin} : bank1_address),
    .write_data(lane_a_out),
    .read_data(bank1_data)
  );

  // TONE PORT
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      tone_pending <= 1'b0;
      tone_read_valid <= 1'b0;
    end else begin
      tone_pending <= tone_go;
      tone_read_valid <= tone_pending;
    end
  end

  assign tone_y0 = bank1_data;
  assign tone_y1 = bank0_data;

  // TWIDDLE AND MULTIPLIER
  // A word read in cycle t enters the multiplier register at t + 2, meets its twiddle code at
  // t + 3 and leaves the multiplier at t + 5.
  logic [1:0]  twiddle_pass;
  logic [6:0]  twiddle_address;
  logic [31:0] multiplier_input;
  logic [23:0] code_real;
  logic [23:0] code_imaginary;
  logic [23:0] code_negative_imaginary;
  logic [35:0] product;

  always_ff @(posedge datapath_clock) begin
    twiddle_pass <= bank0_reading ? bank0_pass : bank1_pass;
    twiddle_address <= bank0_reading ? bank0_address[6:0] : bank1_address[6:0];
    multiplier_input <= read0_delay[2] ? bank0_data : bank1_data;
  end

  geode_fft_twiddle twiddle (
    .clock(datapath_clock),
    .pass(twiddle_pass),
    .address(twiddle_address),
    .code_real(code_real),
    .code_imaginary(code_imaginary),
    .code_negative_imaginary(code_negative_imaginary)
  );

  geode_fft_multiplier multiplier (
    .clock(datapath_clock),
    .value_in(multiplier_input),
    .code_real(code_real),
    .code_imaginary(code_imaginary),
    .code_negative_imaginary(code_negative_imaginary),
    .value_out(product)
  );

  // LANE A SEQUENCE
  // Elements reach lane A from the derotator in pass 1 and from the multiplier five cycles
  // after their bank 0 read in passes 2 to 4. Emissions follow each group's last element.
  logic       element_valid;
  logic [1:0] element_pass;
  logic [6:0] element_count;
  logic       element_radix_two;
  logic       hold_a;
  logic       shift_a;
  logic [1:0] emit_pass;
  logic [5:0] emit_group;
  logic [3:0] emit_step;
  logic [3:0] emit_last_step;
  logic       emit_a;
  logic [1:0] emit_output;
  logic [1:0] emit_index_a;
  logic [6:0] emit_element;

  assign element_valid = stage_one ? rotate_valid_out : read0_delay[5];
  assign element_pass = stage_one ? 2'd0 : read0_pass[5];
  assign element_radix_two = (element_pass == 2'd3);
  assign hold_a = element_valid && (element_radix_two ? element_count[0] : (element_count[1:0] == 2'd3));
  assign shift_a = element_valid && !hold_a;

  // Pass 1 emits on the four cycles after the hold, later passes on every other cycle from the
  // first, which puts lane A's writes on the cycles in which bank 1 is not read.
  assign emit_last_step = (emit_pass == 2'd0) ? 4'd4 : (emit_pass == 2'd3) ? 4'd3 : 4'd7;
  assign emit_a = (emit_step != 4'd0) && ((emit_pass == 2'd0) || emit_step[0]);
  assign emit_output = (emit_pass == 2'd0) ? 2'(emit_step - 4'd1) : 2'(emit_step >> 1);
  assign emit_index_a = (emit_pass == 2'd3) ? {emit_output[0], 1'b0} : emit_output;
  assign emit_element = (emit_pass == 2'd3) ? {emit_group, emit_output[0]} : {emit_group[4:0], emit_output};

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      element_count <= '0;
      emit_pass <= '0;
      emit_group <= '0;
      emit_step <= '0;
    end else if (start) begin
      element_count <= '0;
      emit_step <= '0;
    end else begin
      if (element_valid) begin
        element_count <= element_count + 7'd1;
      end
      if (hold_a) begin
        emit_pass <= element_pass;
        emit_group <= element_radix_two ? element_count[6:1] : {1'b0, element_count[6:2]};
        emit_step <= 4'd1;
      end else if (emit_step != 4'd0) begin
        emit_step <= (emit_step == emit_last_step) ? 4'd0 : emit_step + 4'd1;
      end
    end
  end

  // WRITE SEQUENCE
  logic [6:0] write_b_index;
  logic [6:0] write_a_index;
  logic [8:0] bank0_write_count;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      write_a_valid <= 1'b0;
      write_a_address <= '0;
      write_a_pass <= '0;
      write_a_index <= '0;
      write_b_valid <= 1'b0;
      write_b_address <= '0;
      write_b_pass <= '0;
      write_b_index <= '0;
      start_reading <= 1'b0;
      bank0_write_count <= '0;
    end else begin
      write_a_valid <= emit_a;
      write_a_address <= (emit_pass == 2'd3) ? {1'b1, bin_number(emit_element)}
                                             : {1'b0, element_address(emit_pass, emit_element)};
      write_a_pass <= emit_pass;
      write_a_index <= emit_element;
      write_b_valid <= write_a_valid;
      write_b_address <= write_a_address;
      write_b_pass <= write_a_pass;
      write_b_index <= write_a_index;
      start_reading <= write_b_valid && (write_b_pass == 2'd0) && (write_b_index == 7'd127);
      if (start) begin
        bank0_write_count <= '0;
      end else if (bank0_writing) begin
        bank0_write_count <= bank0_write_count + 9'd1;
      end
    end
  end

  assign last_write = bank0_writing && (bank0_write_count == 9'd511);

  // LANES
  logic        shift_b;
  logic        hold_b;
  logic        radix_two_b;
  logic [1:0]  emit_index_b;
  logic [31:0] branch0_delayed;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      shift_b <= 1'b0;
      hold_b <= 1'b0;
      radix_two_b <= 1'b0;
      emit_index_b <= '0;
    end else begin
      shift_b <= shift_a;
      hold_b <= hold_a;
      radix_two_b <= element_radix_two;
      emit_index_b <= emit_index_a;
    end
  end

  always_ff @(posedge datapath_clock) begin
    branch0_delayed <= rotate_data_out[31:0];
  end

  geode_fft_lane lane_a (
    .clock(datapath_clock),
    .shift(shift_a),
    .hold(hold_a),
    .radix_two(element_radix_two),
    .value_in(stage_one ? widen(rotate_data_out[63:32]) : product),
    .emit_index(emit_index_a),
    .value_out(lane_a_out)
  );

  geode_fft_lane lane_b (
    .clock(datapath_clock),
    .shift(shift_b),
    .hold(hold_b),
    .radix_two(radix_two_b),
    .value_in(stage_one ? widen(branch0_delayed) : product),
    .emit_index(emit_index_b),
    .value_out(lane_b_out)
  );

  // ASSERTIONS
  // Both lanes use one address sequence in each pass, and a working word is written back by
  // the other lane only after it has been read, so no word is overwritten before its read.
  // Each pass also reads a word only after the previous pass has written it. The counters
  // below, of reads and writes per bank and pass, exist for these checks alone.
  logic [7:0] reads [2][4];
  logic [7:0] writes [2][4];

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      for (int bank = 0; bank < 2; bank++) begin
        for (int pass = 0; pass < 4; pass++) begin
          reads[bank][pass] <= '0;
          writes[bank][pass] <= '0;
        end
      end
    end else if (start) begin
      for (int bank = 0; bank < 2; bank++) begin
        for (int pass = 0; pass < 4; pass++) begin
          reads[bank][pass] <= '0;
          writes[bank][pass] <= '0;
        end
      end
    end else begin
      if (bank0_reading) begin
        reads[0][bank0_pass] <= reads[0][bank0_pass] + 8'd1;
      end
      if (bank1_reading) begin
        reads[1][bank1_pass] <= reads[1][bank1_pass] + 8'd1;
      end
      if (bank0_writing) begin
        writes[0][bank0_pass] <= writes[0][bank0_pass] + 8'd1;
      end
      if (bank1_writing) begin
        writes[1][bank1_pass] <= writes[1][bank1_pass] + 8'd1;
      end
    end
  end

  // The element of pass p - 1 at this address is among those written so far.
  function automatic logic produced(logic [7:0] written, logic [1:0] pass, logic [7:0] address);
    return !address[7] && (pass != 2'd0) && (written > 8'(element_index(pass - 2'd1, address[6:0])));
  endfunction

  // The element of pass p at this working address is among those read so far.
  function automatic logic consumed(logic [7:0] read, logic [1:0] pass, logic [6:0] address);
    return (pass == 2'd0) || (pass == 2'd3) || (read > 8'(element_index(pass, address)));
  endfunction

  assert property (@(posedge clock) disable iff (!reset_n)
                   !bank0_reading || produced(writes[0][bank0_pass - 2'd1], bank0_pass, bank0_address))
    else $error("bank 0 read before the previous pass wrote it");

  assert property (@(posedge clock) disable iff (!reset_n)
                   !bank1_reading || produced(writes[1][bank1_pass - 2'd1], bank1_pass, bank1_address))
    else $error("bank 1 read before the previous pass wrote it");

  assert property (@(posedge clock) disable iff (!reset_n)
                   !bank0_writing || consumed(reads[0][bank0_pass], bank0_pass, bank0_address[6:0]))
    else $error("bank 0 word overwritten before its read");

  assert property (@(posedge clock) disable iff (!reset_n)
                   !bank1_writing || consumed(reads[1][bank1_pass], bank1_pass, bank1_address[6:0]))
    else $error("bank 1 word overwritten before its read");

  assert property (@(posedge clock) disable iff (!reset_n) !bank0_writing || (bank0_address[7] == (bank0_pass == 2'd3)))
    else $error("bank 0 write outside its half");

  assert property (@(posedge clock) disable iff (!reset_n) !bank1_writing || (bank1_address[7] == (bank1_pass == 2'd3)))
    else $error("bank 1 write outside its half");

  assert property (@(posedge clock) disable iff (!reset_n) !(write_b_valid && read_issue))
    else $error("bank 0 read and write in one cycle");

  assert property (@(posedge clock) disable iff (!reset_n) !(write_a_valid && bank0_reading))
    else $error("bank 1 read and write in one cycle");

  assert property (@(posedge clock) disable iff (!reset_n) !hold_a || (emit_step == 4'd0) || (emit_step == emit_last_step))
    else $error("a group completed before the previous group's outputs were emitted");

  assert property (@(posedge clock) disable iff (!reset_n) !(tone_read_request && busy))
    else $error("tone read during a transform");

  assert property (@(posedge clock) disable iff (!reset_n) !(fft_start && busy))
    else $error("fft_start during a transform");

  logic [2:1] read_grant_delayed;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      read_grant_delayed <= '0;
    end else begin
      read_grant_delayed <= {read_grant_delayed[1], ring_grant};
    end
  end

  assert property (@(posedge clock) disable iff (!reset_n) fft_read_valid == read_grant_delayed[2])
    else $error("ring data not two cycles after its grant");

endmodule
