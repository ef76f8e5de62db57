// Channel estimator: long-preamble estimate and decision-directed update of chest_ram.
module geode_chest
  import geode_phy_pkg::*;
(
  input  logic        clock,
  input  logic        reset_n,
  input  logic        scan_enable,
  input  logic        estimate_start,
  input  logic        update_start,
  input  logic [1:0]  job_channel,
  input  logic [1:0]  job_kind,
  input  logic [1:0]  job_mcs,
  input  logic [10:0] job_symbol,
  output logic        chest_done,
  output logic        chest_tone_read_request,
  output logic [6:0]  chest_tone_read_bin,
  input  logic        tone_read_valid,
  input  logic [31:0] tone_y0,
  input  logic [31:0] tone_y1,
  input  logic        estimate_read_request,
  input  logic [8:0]  estimate_read_address,
  output logic        estimate_read_valid,
  output logic [63:0] estimate_read_data,
  output logic [6:0]  reenc_query_index,
  input  logic [1:0]  reenc_query_symbol,
  input  logic [3:0]  update_shift
);

  // Both passes take one tone every two cycles and run the two branches through one datapath
  // in consecutive cycles. Offsets count from the tone request cycle T, which is even: the tone
  // value arrives at T + 2, the old estimate is read at T + 3 and the new word is written at
  // T + 8, so reads and writes of the single port fall on opposite cycles.
  localparam int STAGES = 8;

  // CONTROL
  logic       estimate_pass;
  logic       update_pass;
  logic       pass_active;
  logic       issuing;
  logic       issue_phase;
  logic [6:0] issue_active;
  logic [6:0] issue_data;
  logic [2:0] issue_pilot;
  logic       issue_is_pilot;
  logic       issue_last;
  logic       issue_now;

  assign pass_active = estimate_pass || update_pass;
  assign issue_is_pilot = is_pilot(issue_active);
  assign issue_last = issue_active == 7'(ACTIVE_TONES - 1);
  assign issue_now = issuing && !issue_phase;

  logic [STAGES-1:0] stage_valid;
  logic [STAGES-1:0] stage_last;
  logic              read_now;
  logic              write_now;
  logic [6:0]        read_active;
  logic [6:0]        write_active;
  logic              ram_enable;
  logic              ram_write;
  logic              last_write_presented;

  assign read_now = update_pass && stage_valid[2];
  assign write_now = stage_valid[7];

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      estimate_pass <= 1'b0;
      update_pass <= 1'b0;
      issuing <= 1'b0;
      issue_phase <= 1'b0;
      issue_active <= '0;
      issue_data <= '0;
      issue_pilot <= '0;
      stage_valid <= '0;
      stage_last <= '0;
      read_active <= '0;
      write_active <= '0;
      ram_enable <= 1'b0;
      ram_write <= 1'b0;
      last_write_presented <= 1'b0;
      chest_done <= 1'b0;
      chest_tone_read_request <= 1'b0;
      chest_tone_read_bin <= '0;
    end else begin
      if (estimate_start) estimate_pass <= 1'b1;
      if (update_start) update_pass <= 1'b1;
      if (estimate_start || update_start) begin
        issuing <= 1'b1;
        issue_phase <= 1'b0;
        issue_active <= '0;
        issue_data <= '0;
        issue_pilot <= '0;
        read_active <= '0;
        write_active <= '0;
      end

      // tone requests
      if (issuing) begin
        issue_phase <= !issue_phase;
      end
      if (issue_now) begin
        issue_active <= issue_active + 7'd1;
        if (issue_is_pilot) issue_pilot <= issue_pilot + 3'd1;
        else issue_data <= issue_data + 7'd1;
        if (issue_last) issuing <= 1'b0;
      end
      chest_tone_read_request <= issue_now;
      chest_tone_read_bin <= issue_now ? active_to_bin(issue_active) : 7'd0;

      stage_valid <= {stage_valid[STAGES-2:0], issue_now};
      stage_last <= {stage_last[STAGES-2:0], issue_now && issue_last};

      // chest_ram port
      ram_enable <= read_now || write_now;
      ram_write <= write_now;
      if (read_now) read_active <= read_active + 7'd1;
      if (write_now) write_active <= write_active + 7'd1;

      last_write_presented <= write_now && stage_last[7];
      chest_done <= last_write_presented;
      if (chest_done) begin
        estimate_pass <= 1'b0;
        update_pass <= 1'b0;
      end
    end
  end

  assert property (@(posedge clock) disable iff (!reset_n) !(read_now && write_now));
  assert property (@(posedge clock) disable iff (!reset_n) !stage_valid[2] || tone_read_valid);

  // DATAPATH CLOCK
  logic datapath_clock;

  geode_clock_gate datapath_gate (
    .clock(clock),
    .enable(pass_active || estimate_start || update_start),
    .test_enable(scan_enable),
    .gated_clock(datapath_clock)
  );

  // SYMBOL SIGN
  // s mod 511 is taken as (s[10:9] + s[8:0]) mod 511, one register stage ahead of the lookup.
  logic [9:0] symbol_folded;
  logic [8:0] symbol_reduced;
  logic       symbol_negative;

  assign symbol_folded = {1'b0, job_symbol[8:0]} + {8'd0, job_symbol[10:9]};

  always_ff @(posedge datapath_clock) begin
    symbol_reduced <= (symbol_folded >= 10'd511) ? 9'(symbol_folded - 10'd511) : symbol_folded[8:0];
    symbol_negative <= PN9_SEQUENCE[symbol_reduced];
  end

  // REFERENCE SIGNS
  // A known tone (LTF value or pilot) carries its sign from the request, a data tone asks the
  // re-encoder at T + 1.
  logic tag_data [2];
  logic tag_negative [2];
  logic reference_in_phase;
  logic reference_quadrature;
  logic reference_qpsk;

  always_ff @(posedge datapath_clock) begin
    tag_data[0] <= update_pass && !issue_is_pilot;
    tag_negative[0] <= estimate_pass ? LTF_NEGATIVE[issue_active] :
                                       (PILOT_BASE_NEGATIVE[issue_pilot] ^ symbol_negative);
    tag_data[1] <= tag_data[0];
    tag_negative[1] <= tag_negative[0];
    if (issue_now) begin
      reenc_query_index <= issue_data;
    end

    if (tag_data[1]) begin
      reference_in_phase <= reenc_query_symbol[0];
      reference_quadrature <= reenc_query_symbol[1];
      reference_qpsk <= is_qpsk(job_mcs) && job_kind == 2'd2;
    end else begin
      reference_in_phase <= tag_negative[1];
      reference_quadrature <= 1'b0;
      reference_qpsk <= 1'b0;
    end
  end

  // TONE VALUE, T + 2
  logic [63:0] tone_word;
  logic        stage_in_phase_negative;
  logic        stage_quadrature_negative;
  logic        stage_qpsk;

  always_ff @(posedge datapath_clock) begin
    if (stage_valid[2]) begin
      tone_word <= {tone_y1, tone_y0};
      stage_in_phase_negative <= reference_in_phase;
      stage_quadrature_negative <= reference_quadrature;
      stage_qpsk <= reference_qpsk;
    end
  end

  // ERROR TERM, T + 3 AND T + 4
  // U = Y conj(X) from the signs of X, branch 0 first. A real X uses the in-phase sign only.
  logic signed [15:0] branch_in_phase;
  logic signed [15:0] branch_quadrature;
  logic signed [17:0] product_real;
  logic signed [17:0] product_imaginary;

  assign branch_in_phase = stage_valid[3] ? tone_word[15:0] : tone_word[47:32];
  assign branch_quadrature = stage_valid[3] ? tone_word[31:16] : tone_word[63:48];

  always_comb begin
    logic signed [17:0] in_phase;
    logic signed [17:0] quadrature;
    in_phase = 18'(branch_in_phase);
    quadrature = 18'(branch_quadrature);
    if (stage_qpsk) begin
      product_real = (stage_in_phase_negative ? -in_phase : in_phase)
                   + (stage_quadrature_negative ? -quadrature : quadrature);
      product_imaginary = (stage_in_phase_negative ? -quadrature : quadrature)
                        - (stage_quadrature_negative ? -in_phase : in_phase);
    end else begin
      product_real = stage_in_phase_negative ? -in_phase : in_phase;
      product_imaginary = stage_in_phase_negative ? -quadrature : quadrature;
    end
  end

  logic signed [17:0] error_product [2];  // re, im
  logic               error_qpsk;

  always_ff @(posedge datapath_clock) begin
    error_product[0] <= product_real;
    error_product[1] <= product_imaginary;
    error_qpsk <= stage_qpsk;
  end

  // QPSK SCALE, T + 4 AND T + 5
  // E = (U 181 + 128) >>> 8 for QPSK, rounded half up, and E = U otherwise.
  function automatic logic signed [16:0] qpsk_scale(logic signed [17:0] value, logic qpsk);
    logic signed [25:0] scaled;
    scaled = 26'(value) * 26'sd181 + 26'sd128;
    return qpsk ? 17'(scaled >>> 8) : 17'(value);
  endfunction

  logic signed [16:0] error_part [2];

  always_ff @(posedge datapath_clock) begin
    error_part[0] <= qpsk_scale(error_product[0], error_qpsk);
    error_part[1] <= qpsk_scale(error_product[1], error_qpsk);
  end

  // STEP, T + 5 AND T + 6
  // The old word is read at T + 3 and seen at T + 5, where branch 0 takes it directly from the
  // SRAM register and branch 1 from a copy. The LTF pass starts from H = 0 with no shift.
  logic [31:0]        estimate_held;
  logic [31:0]        estimate_branch;
  logic signed [15:0] old_part [2];
  logic [3:0]         step_shift;

  logic [63:0] ram_read_data;

  assign estimate_branch = stage_valid[5] ? ram_read_data[31:0] : estimate_held;
  assign old_part[0] = update_pass ? estimate_branch[15:0] : 16'sd0;
  assign old_part[1] = update_pass ? estimate_branch[31:16] : 16'sd0;
  assign step_shift = update_pass ? update_shift : 4'd0;

  logic signed [17:0] step_part [2];
  logic signed [15:0] base_part [2];

  always_ff @(posedge datapath_clock) begin
    if (stage_valid[5]) begin
      estimate_held <= ram_read_data[63:32];
    end
    for (int part = 0; part < 2; part++) begin
      step_part[part] <= (18'(error_part[part]) - 18'(old_part[part])) >>> step_shift;
      base_part[part] <= old_part[part];
    end
  end

  // NEW ESTIMATE, T + 6 AND T + 7
  function automatic logic [15:0] saturate(logic signed [17:0] value);
    if (value > 18'sd32767) return 16'h7FFF;
    if (value < -18'sd32768) return 16'h8000;
    return value[15:0];
  endfunction

  logic [31:0] new_branch;
  logic [31:0] branch_zero;

  assign new_branch = {saturate(18'(base_part[1]) + step_part[1]), saturate(18'(base_part[0]) + step_part[0])};

  // CHEST_RAM PORT
  logic [8:0]  ram_address;
  logic [63:0] ram_write_data;

  always_ff @(posedge datapath_clock) begin
    if (stage_valid[6]) begin
      branch_zero <= new_branch;
    end
    if (stage_valid[7]) begin
      ram_write_data <= {new_branch, branch_zero};
    end
    ram_address <= {job_channel, read_now ? read_active : write_active};
  end

  logic       memory_enable;
  logic       memory_write;
  logic [8:0] memory_address;

  assign memory_enable = pass_active ? ram_enable : estimate_read_request;
  assign memory_write = pass_active && ram_write;
  assign memory_address = pass_active ? ram_address : estimate_read_address;

  geode_sram_512x64 chest_ram (
    .clock(clock),
    .enable(memory_enable),
    .write(memory_write),
    .address(memory_address),
    .write_data(ram_write_data),
    .read_data(ram_read_data)
  );

  // ESTIMATE READ PORT
  logic estimate_read_pending;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      estimate_read_pending <= 1'b0;
      estimate_read_valid <= 1'b0;
    end else begin
      estimate_read_pending <= estimate_read_request && !pass_active;
      estimate_read_valid <= estimate_read_pending;
    end
  end

  assign estimate_read_data = ram_read_data;

endmodule
