// Viterbi decoder for the K = 7 rate 1/2 code, with metrics and survivor tails kept per channel.
module geode_vit #(
  parameter int ACS_UNITS = 8
) (
  input  logic       clock,
  input  logic       reset_n,
  input  logic       scan_enable,
  input  logic       vit_start,
  input  logic [1:0] job_channel,
  input  logic [1:0] job_kind,
  input  logic       job_first,
  input  logic       job_terminate,
  input  logic [6:0] job_terminate_step,
  input  logic [6:0] job_steps,
  input  logic       pair_valid,
  input  logic [3:0] pair_soft0,
  input  logic [3:0] pair_soft1,
  input  logic       pair_last,
  output logic       pair_ready,
  output logic       bit_valid,
  output logic       bit_value,
  output logic [5:0] symbol_start_state,
  output logic       symbol_bit_valid,
  output logic       symbol_bit_value,
  output logic       vit_done
);

  localparam int GROUPS = 64 / ACS_UNITS;
  localparam int CYCLE_BITS = $clog2(GROUPS);
  localparam int GROUP_WORDS = ACS_UNITS / 8;

  typedef enum logic [2:0] {
    IDLE,
    RESTORE,
    STEPS,
    SAVE,
    SEARCH,
    TRACE,
    OUTPUT,
    DONE
  } phase_t;

  phase_t phase;

  // JOB DESCRIPTOR
  logic [1:0] channel;
  logic       first_job;
  logic       terminate;
  logic [6:0] terminate_step;
  logic [6:0] steps;
  logic [5:0] depth;
  logic [4:0] tail_phase;

  // Valid tail depth and absolute step mod 32 of each channel.
  logic [5:0] tail_depth [4];
  logic [4:0] step_phase [4];

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      channel <= '0;
      first_job <= 1'b0;
      terminate <= 1'b0;
      terminate_step <= '0;
      steps <= '0;
      depth <= '0;
      tail_phase <= '0;
    end else if (vit_start && phase == IDLE) begin
      channel <= job_channel;
      first_job <= job_first;
      terminate <= job_terminate;
      terminate_step <= job_terminate_step;
      steps <= job_steps;
      depth <= job_first ? 6'd0 : tail_depth[job_channel];
      tail_phase <= job_first ? 5'd0 : step_phase[job_channel];
    end
  end

  // MEMORIES AND CLOCK GATES
  logic        pm_enable;
  logic        pm_write;
  logic [5:0]  pm_address;
  logic [63:0] pm_write_data;
  logic [63:0] pm_read_data;

  logic        surv_enable;
  logic        surv_write;
  logic [7:0]  surv_address;
  logic [63:0] surv_write_data;
  logic [63:0] surv_read_data;

  geode_sram_64x64 pm_ram (
    .clock(clock),
    .enable(pm_enable),
    .write(pm_write),
    .address(pm_address),
    .write_data(pm_write_data),
    .read_data(pm_read_data)
  );

  geode_sram_256x64 surv_ram (
    .clock(clock),
    .enable(surv_enable),
    .write(surv_write),
    .address(surv_address),
    .write_data(surv_write_data),
    .read_data(surv_read_data)
  );

  logic metric_shift;
  logic metric_clock;
  logic push;
  logic pop;
  logic decision_clock;
  logic job_clock;

  geode_clock_gate metric_gate (
    .clock(clock),
    .enable(metric_shift),
    .test_enable(scan_enable),
    .gated_clock(metric_clock)
  );

  geode_clock_gate decision_gate (
    .clock(clock),
    .enable(push || pop),
    .test_enable(scan_enable),
    .gated_clock(decision_clock)
  );

  geode_clock_gate job_gate (
    .clock(clock),
    .enable(phase != IDLE),
    .test_enable(scan_enable),
    .gated_clock(job_clock)
  );

  // METRIC RESTORE
  // Words come from pm_ram two cycles after their read, or from the start pattern on a first job.
  logic [3:0]  restore_issue;
  logic        restore_valid_1;
  logic        restore_valid_2;
  logic [2:0]  restore_index_1;
  logic [2:0]  restore_index_2;
  logic [63:0] restore_word;
  logic        restore_shift;
  logic        restore_last;
  logic [8*ACS_UNITS-1:0] restore_group;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      restore_issue <= '0;
      restore_valid_1 <= 1'b0;
      restore_valid_2 <= 1'b0;
      restore_index_1 <= '0;
      restore_index_2 <= '0;
    end else begin
      if (vit_start && phase == IDLE) restore_issue <= '0;
      else if (phase == RESTORE && !restore_issue[3]) restore_issue <= restore_issue + 4'd1;
      restore_valid_1 <= phase == RESTORE && !restore_issue[3];
      restore_index_1 <= restore_issue[2:0];
      restore_valid_2 <= restore_valid_1;
      restore_index_2 <= restore_index_1;
    end
  end

  assign restore_word = !first_job ? pm_read_data : (restore_index_2 == 3'd0) ? {{7{8'd64}}, 8'd0} : {8{8'd64}};
  assign restore_last = restore_valid_2 && restore_index_2 == 3'd7;

  if (GROUP_WORDS == 1) begin : g_restore_single
    assign restore_group = restore_word;
    assign restore_shift = restore_valid_2;
  end else begin : g_restore_double
    logic [63:0] restore_staging;

    always_ff @(posedge job_clock) begin
      if (restore_valid_2 && !restore_index_2[0]) restore_staging <= restore_word;
    end

    assign restore_group = {restore_word, restore_staging};
    assign restore_shift = restore_valid_2 && restore_index_2[0];
  end

  // PAIR INTAKE AND BRANCH METRICS
  // Branch metric c ({B, A}) sums the confidences of the soft bits whose hard decision differs from c.
  function automatic logic [3:0] branch_metric_of(logic [1:0] code, logic [3:0] soft0, logic [3:0] soft1);
    logic [3:0] metric0;
    logic [3:0] metric1;
    metric0 = (soft0[3] != code[0]) ? {1'b0, soft0[2:0]} : 4'd0;
    metric1 = (soft1[3] != code[1]) ? {1'b0, soft1[2:0]} : 4'd0;
    return metric0 + metric1;
  endfunction

  logic       pending_valid;
  logic [3:0] pending_metric [4];
  logic [3:0] active_metric [4];
  logic [6:0] accepted;
  logic       accept;

  assign pair_ready = (phase == RESTORE || phase == STEPS) && !pending_valid && accepted != steps;
  assign accept = pair_valid && pair_ready;

  always_ff @(posedge job_clock) begin
    if (accept) begin
      for (int code = 0; code < 4; code++) begin
        pending_metric[code] <= branch_metric_of(2'(code), pair_soft0, pair_soft1);
      end
    end
  end

  // STEP SEQUENCE
  logic                  acs_running;
  logic [CYCLE_BITS-1:0] acs_cycle;
  logic [6:0]            started;
  logic                  acs_last;
  logic                  last_step;
  logic                  begin_step;
  logic                  surv_write_pending;
  logic [6:0]            surv_write_step;

  assign acs_last = acs_running && acs_cycle == CYCLE_BITS'(GROUPS - 1);
  assign last_step = started == steps;
  assign begin_step = phase == STEPS && pending_valid && !last_step && (!acs_running || acs_last);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      pending_valid <= 1'b0;
      accepted <= '0;
      acs_running <= 1'b0;
      acs_cycle <= '0;
      started <= '0;
      surv_write_pending <= 1'b0;
      surv_write_step <= '0;
    end else begin
      if (vit_start && phase == IDLE) accepted <= '0;
      else if (accept) accepted <= accepted + 7'd1;

      if (accept) pending_valid <= 1'b1;
      else if (begin_step) pending_valid <= 1'b0;

      if (vit_start && phase == IDLE) started <= '0;
      else if (begin_step) started <= started + 7'd1;

      if (begin_step) begin
        acs_running <= 1'b1;
        acs_cycle <= '0;
      end else if (acs_last) begin
        acs_running <= 1'b0;
      end else if (acs_running) begin
        acs_cycle <= acs_cycle + CYCLE_BITS'(1);
      end

      surv_write_pending <= acs_last;
      if (acs_last) surv_write_step <= started - 7'd1;
    end
  end

  always_ff @(posedge job_clock) begin
    if (begin_step) active_metric <= pending_metric;
  end

  // METRIC ARRAY
  logic [8*ACS_UNITS-1:0] head_group;
  logic [63:0]            decisions;
  logic [2:0]             save_count;
  logic                   save_shift;
  logic                   permute;
  logic [63:0]            save_word;

  // The permute select fans out to every metric, so it comes straight from a flop set one cycle ahead.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) permute <= 1'b0;
    else permute <= (restore_valid_1 && restore_index_1 == 3'd7) || (acs_running && acs_cycle == CYCLE_BITS'(GROUPS - 2) && !last_step);
  end

  assign metric_shift = restore_shift || acs_running || save_shift;

  geode_vit_metrics #(.ACS_UNITS(ACS_UNITS)) metrics (
    .metric_clock(metric_clock),
    .acs_enable(acs_running),
    .permute(permute),
    .acs_cycle(acs_cycle),
    .branch_metric(active_metric),
    .load_group(restore_group),
    .head_group(head_group),
    .decisions(decisions)
  );

  // METRIC SAVE
  // The last step leaves the array in natural order, and the save walks it word by word.
  if (GROUP_WORDS == 1) begin : g_save_single
    assign save_word = head_group;
    assign save_shift = phase == SAVE;
  end else begin : g_save_double
    assign save_word = save_count[0] ? head_group[127:64] : head_group[63:0];
    assign save_shift = phase == SAVE && save_count[0];
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) save_count <= '0;
    else if (phase == SAVE) save_count <= save_count + 3'd1;
    else save_count <= '0;
  end

  logic       best_valid;
  logic [5:0] best_state;

  geode_vit_best best (
    .clock(clock),
    .reset_n(reset_n),
    .word_valid(phase == SAVE),
    .word_index(save_count),
    .word(save_word),
    .best_valid(best_valid),
    .best_state(best_state)
  );

  always_comb begin
    pm_enable = 1'b0;
    pm_write = 1'b0;
    pm_address = {1'b0, channel, restore_issue[2:0]};
    pm_write_data = save_word;
    if (phase == RESTORE && !restore_issue[3] && !first_job) begin
      pm_enable = 1'b1;
    end else if (phase == SAVE) begin
      pm_enable = 1'b1;
      pm_write = 1'b1;
      pm_address = {1'b0, channel, save_count};
    end
  end

  // TRACEBACK
  // A normal traceback starts from the best state at the symbol's last step, a terminated one from
  // state 0 at the terminate step. Depth d counts back from there. State d is the coder state after
  // the step d steps earlier, and its bit 0 is that step's decision.
  logic [6:0] traced_steps;
  logic [7:0] traced_total;
  logic [7:0] trace_reads;
  logic [7:0] release_count;
  logic [7:0] output_count;
  logic [7:0] trace_issued;
  logic [7:0] trace_address;
  logic       trace_valid_1;
  logic       trace_valid_2;
  logic [7:0] trace_depth;
  logic [5:0] trace_state;
  logic [5:0] start_state;
  logic [5:0] next_state;
  logic [7:0] next_depth;
  logic       trace_issue;
  logic       trace_start;
  logic       push_bit;

  // Counts of the job, settled in the restore and held until its end.
  always_ff @(posedge job_clock) begin
    traced_steps <= terminate ? terminate_step + 7'd1 : steps;
    traced_total <= 8'(traced_steps) + 8'(depth);
    trace_reads <= 8'(traced_steps) + ((depth == 6'd0) ? 8'd0 : 8'(depth) - 8'd1);
    release_count <= terminate ? traced_total : (traced_total > 8'd32) ? traced_total - 8'd32 : 8'd0;
    output_count <= (release_count > 8'(steps)) ? release_count : 8'(steps);
  end

  assign trace_start = phase == SEARCH && best_valid;
  assign trace_issue = phase == TRACE && trace_issued != trace_reads;
  assign start_state = terminate ? 6'd0 : best_state;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      trace_issued <= '0;
      trace_address <= '0;
      trace_valid_1 <= 1'b0;
      trace_valid_2 <= 1'b0;
      trace_depth <= '0;
    end else begin
      if (trace_start) begin
        trace_issued <= '0;
        trace_address <= {1'b0, traced_steps - 7'd1};
        trace_depth <= '0;
      end else begin
        if (trace_issue) begin
          trace_issued <= trace_issued + 8'd1;
          if (trace_address == 8'd0) trace_address <= {1'b1, channel, tail_phase - 5'd1};
          else if (!trace_address[7]) trace_address <= trace_address - 8'd1;
          else trace_address <= {1'b1, channel, trace_address[4:0] - 5'd1};
        end
        if (trace_valid_2) trace_depth <= next_depth;
      end
      trace_valid_1 <= trace_issue;
      trace_valid_2 <= trace_valid_1;
    end
  end

  assign next_depth = trace_depth + 8'd1;
  assign next_state = {surv_read_data[trace_state], trace_state[5:1]};

  // The coder restarts from state 0 on a first symbol, whatever the traced path says.
  always_ff @(posedge job_clock) begin
    if (trace_start) begin
      trace_state <= start_state;
    end else if (trace_valid_2) begin
      trace_state <= next_state;
      if (next_depth == 8'(traced_steps)) symbol_start_state <= first_job ? 6'd0 : next_state;
    end
  end

  always_comb begin
    push = 1'b0;
    push_bit = next_state[0];
    if (trace_start) begin
      push = 1'b1;
      push_bit = start_state[0];
    end else if (trace_valid_2 && next_depth < traced_total) begin
      push = 1'b1;
    end
  end

  // OUTPUT
  // Entry 0 of the stack is the oldest decision, and the symbol's oldest decision sits at entry depth.
  // Pad steps after a terminate step give symbol bits of 0.
  logic [7:0] output_index;
  logic       oldest_bit;
  logic       tap_bit;

  assign pop = phase == OUTPUT && output_index != output_count;

  geode_vit_decisions decision_stack (
    .decision_clock(decision_clock),
    .push(push),
    .push_bit(push_bit),
    .tap(depth),
    .oldest_bit(oldest_bit),
    .tap_bit(tap_bit)
  );

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      output_index <= '0;
      bit_valid <= 1'b0;
      bit_value <= 1'b0;
      symbol_bit_valid <= 1'b0;
      symbol_bit_value <= 1'b0;
    end else begin
      if (phase != OUTPUT) output_index <= '0;
      else if (pop) output_index <= output_index + 8'd1;
      bit_valid <= pop && output_index < release_count;
      bit_value <= pop && oldest_bit;
      symbol_bit_valid <= pop && output_index < 8'(steps);
      symbol_bit_value <= pop && tap_bit && output_index < 8'(traced_steps);
    end
  end

  // TAIL COPY
  // The newest min(32, steps) survivor words move to the tail region two at a time, read, read, write, write.
  logic [6:0] copy_step;
  logic [1:0] copy_cycle;
  logic       copy_busy;
  logic [7:0] copy_source;
  logic [7:0] copy_target;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      copy_step <= '0;
      copy_cycle <= '0;
      copy_busy <= 1'b0;
    end else begin
      if (phase == TRACE) begin
        copy_step <= (steps > 7'd32) ? steps - 7'd32 : 7'd0;
        copy_cycle <= '0;
        copy_busy <= !terminate;
      end else if (phase == OUTPUT && copy_busy) begin
        copy_cycle <= copy_cycle + 2'd1;
        if (copy_cycle == 2'd3) begin
          copy_step <= copy_step + 7'd2;
          if (copy_step + 7'd2 == steps) copy_busy <= 1'b0;
        end
      end
    end
  end

  assign copy_source = {1'b0, copy_step + 7'(copy_cycle[0])};
  assign copy_target = {1'b1, channel, tail_phase + 5'(copy_step) + 5'(copy_cycle[0])};

  // SURVIVOR PORT
  always_comb begin
    surv_enable = 1'b0;
    surv_write = 1'b0;
    surv_address = trace_address;
    surv_write_data = surv_read_data;
    if (surv_write_pending) begin
      surv_enable = 1'b1;
      surv_write = 1'b1;
      surv_address = {1'b0, surv_write_step};
      surv_write_data = decisions;
    end else if (trace_issue) begin
      surv_enable = 1'b1;
    end else if (phase == OUTPUT && copy_busy) begin
      surv_enable = 1'b1;
      surv_write = copy_cycle[1];
      surv_address = copy_cycle[1] ? copy_target : copy_source;
    end
  end

  // JOB SEQUENCE
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      phase <= IDLE;
      vit_done <= 1'b0;
      for (int index = 0; index < 4; index++) begin
        tail_depth[index] <= '0;
        step_phase[index] <= '0;
      end
    end else begin
      vit_done <= 1'b0;
      case (phase)
        IDLE: if (vit_start) phase <= RESTORE;
        RESTORE: if (restore_last) phase <= STEPS;
        STEPS: if (acs_last && last_step) phase <= SAVE;
        SAVE: if (save_count == 3'd7) phase <= SEARCH;
        SEARCH: if (best_valid) phase <= TRACE;
        TRACE: if (!trace_issue && !trace_valid_1 && !trace_valid_2) phase <= OUTPUT;
        OUTPUT: if (!pop && !copy_busy) phase <= DONE;
        default: begin
          phase <= IDLE;
          vit_done <= 1'b1;
          tail_depth[channel] <= terminate ? 6'd0 : (traced_total > 8'd32) ? 6'd32 : 6'(traced_total);
          step_phase[channel] <= terminate ? 5'd0 : tail_phase + 5'(steps);
        end
      endcase
    end
  end

  // ASSERTIONS
  assert property (@(posedge clock) disable iff (!reset_n) permute == (restore_last || (acs_last && !last_step)));
  assert property (@(posedge clock) ACS_UNITS == 8 || ACS_UNITS == 16);
  assert property (@(posedge clock) disable iff (!reset_n) vit_start |-> phase == IDLE && job_kind != 2'd0);
  assert property (@(posedge clock) disable iff (!reset_n) accept |-> pair_last == (accepted == steps - 7'd1));

endmodule
