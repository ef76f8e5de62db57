// Job scheduler: channel states, job order and handshakes, frame aborts and the rate change.
module geode_sched
  import geode_phy_pkg::*;
(
  input  logic        clock,
  input  logic        reset_n,
  input  logic        scan_enable,

  input  logic [23:0] sample_count0,
  input  logic [23:0] sample_count1,
  input  logic [23:0] sample_count2,
  input  logic [23:0] sample_count3,
  input  logic        sample_gap,

  input  logic        detect_valid,
  input  logic [1:0]  detect_channel,
  input  logic [23:0] detect_ltf_start,
  output logic [3:0]  channel_search,

  output logic [1:0]  job_channel,
  output logic [1:0]  job_kind,
  output logic [1:0]  job_mcs,
  output logic [10:0] job_symbol,
  output logic        job_first,
  output logic        job_terminate,
  output logic [6:0]  job_terminate_step,
  output logic [6:0]  job_steps,
  output logic [23:0] job_window,
  output logic        job_start,
  output logic        fft_start,
  output logic        estimate_start,
  output logic        update_start,
  output logic        comb_start,
  output logic        vit_start,

  input  logic        phase_ready,
  input  logic        fft_done,
  input  logic        chest_done,
  input  logic        comb_done,
  input  logic        vit_done,

  input  logic        phr_valid,
  input  logic        phr_ok,
  input  logic [1:0]  phr_mcs,
  input  logic [10:0] phr_length,
  input  logic        frame_done,
  input  logic [1:0]  frame_done_channel,
  input  logic [5:0]  fifo_free,

  output logic        abort_valid,
  output logic [1:0]  abort_channel,

  input  logic [3:0]  channel_enable,
  input  logic        rate_low_request,
  output logic        rate_select,
  input  logic        rate_low_active,

  output logic        status_rate_low_active,
  output logic        status_rate_switch_busy,
  output logic [3:0]  status_channel_receiving,
  output logic [3:0]  status_channel_searching,

  output logic        event_frame_done,
  output logic        event_frame_abort,
  output logic        event_rate_switched,
  output logic        count_header_error,
  output logic        count_abort,
  output logic        count_frame,
  output logic        count_overrun,
  output logic        count_output_stall,
  output logic [15:0] perf_loop_last,
  output logic        perf_loop_max_update
);

  // CONSTANTS
  localparam logic [23:0] LTF_WINDOW_OFFSET = 24'd184;
  localparam logic [23:0] SYMBOL_SAMPLES = 24'd160;
  localparam logic [8:0] OVERRUN_LIMIT = 9'd496;
  localparam logic [5:0] OUTPUT_ROOM = 6'd20;
  localparam logic [10:0] PHR_LAST_SYMBOL = 11'd2;
  localparam logic [10:0] PSDU_FIRST_SYMBOL = 11'd3;
  localparam logic [6:0] PHR_STEPS = 7'd12;
  localparam logic [6:0] PHR_TERMINATE_STEP = 7'd11;
  localparam logic [13:0] TAIL_BITS = 14'd6;

  localparam logic [1:0] KIND_LTF = 2'd0;
  localparam logic [1:0] KIND_PHR = 2'd1;
  localparam logic [1:0] KIND_PSDU = 2'd2;

  localparam logic [1:0] REASON_OTHER = 2'd0;
  localparam logic [1:0] REASON_HEADER = 2'd1;
  localparam logic [1:0] REASON_OVERRUN = 2'd2;
  localparam logic [1:0] REASON_STALL = 2'd3;

  typedef enum logic [2:0] {
    CHANNEL_DISABLED,
    CHANNEL_SEARCHING,
    CHANNEL_WAIT_LTF,
    CHANNEL_PHR,
    CHANNEL_PSDU
  } channel_state_t;

  typedef enum logic [2:0] {
    JOB_IDLE,
    JOB_CHECK,
    JOB_PHASE,
    JOB_FFT,
    JOB_ESTIMATE,
    JOB_DECODE,
    JOB_UPDATE,
    JOB_END
  } job_state_t;

  typedef enum logic [1:0] {
    RATE_IDLE,
    RATE_DRAIN,
    RATE_SWITCH
  } rate_state_t;

  // CHANNEL RECORDS
  channel_state_t channel_state [4];
  logic [23:0] window [4];                 // W of the channel's next job
  logic [10:0] symbol [4];                 // s of the next PHR or PSDU job
  logic [1:0]  channel_mcs [4];
  logic [13:0] remaining_bits [4];         // PSDU data and tail bits from the next job on
  logic [15:0] ready_time [4];             // cycle count when the window became complete
  logic [3:0]  window_fresh;               // ready flags reflect the current window
  logic [3:0]  ready_flag;
  logic [3:0]  overrun_flag;
  logic [3:0]  pending;                    // window complete, job not yet selected
  logic [3:0]  older [4];                  // older[i][j]: channel i became pending before j
  logic [3:0]  deferred_abort;
  logic [3:0]  abort_request;
  logic [1:0]  abort_reason [4];

  job_state_t  job_state;
  rate_state_t rate_state;
  logic        comb_seen;
  logic        vit_seen;
  logic        phr_seen;
  logic        phr_ok_seen;
  logic [1:0]  phr_mcs_seen;
  logic [10:0] phr_length_seen;
  logic        frame_seen;
  logic [15:0] cycle_count;

  // SAMPLE COUNTS
  // The counts come from the ring channel across the die, so they are registered here first. A ready
  // flag that a new sample raises then comes one cycle later, and sample_stepped marks that cycle so
  // that the loop count still runs from the sample. A count moves by one, so its low bit shows a step.
  logic [23:0] sample_count [4];
  logic [23:0] sample_count_in [4];
  logic [3:0]  sample_step;
  logic [3:0]  sample_stepped;

  assign sample_count_in[0] = sample_count0;
  assign sample_count_in[1] = sample_count1;
  assign sample_count_in[2] = sample_count2;
  assign sample_count_in[3] = sample_count3;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      for (int c = 0; c < 4; c++) begin
        sample_count[c] <= 24'd0;
      end
      sample_step <= 4'd0;
      sample_stepped <= 4'd0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        sample_count[c] <= sample_count_in[c];
        sample_step[c] <= sample_count[c][0] ^ sample_count_in[c][0];
      end
      sample_stepped <= sample_step;
    end
  end

  // CHANNEL CONDITIONS
  logic [3:0] receiving;
  logic [3:0] searching;
  logic [3:0] busy;
  logic [3:0] stop_request;
  logic [3:0] detect_accept;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      receiving[c] = (channel_state[c] == CHANNEL_WAIT_LTF) || (channel_state[c] == CHANNEL_PHR) ||
                     (channel_state[c] == CHANNEL_PSDU);
      searching[c] = channel_state[c] == CHANNEL_SEARCHING;
      busy[c] = (job_state != JOB_IDLE) && (job_channel == 2'(c));
      stop_request[c] = sample_gap || !channel_enable[c];
      detect_accept[c] = detect_valid && (detect_channel == 2'(c)) && searching[c] && channel_search[c] &&
                         !stop_request[c];
    end
  end

  // SELECTED CHANNEL
  channel_state_t selected_state;
  logic [10:0] selected_symbol;
  logic [1:0]  selected_mcs;
  logic [13:0] selected_remaining;
  logic [23:0] selected_window;
  logic [15:0] selected_ready_time;
  logic [6:0]  selected_steps;
  logic        selected_psdu_last;

  always_comb begin
    selected_state = channel_state[job_channel];
    selected_symbol = symbol[job_channel];
    selected_mcs = channel_mcs[job_channel];
    selected_remaining = remaining_bits[job_channel];
    selected_window = window[job_channel];
    selected_ready_time = ready_time[job_channel];
    selected_steps = data_bits_per_symbol(selected_mcs);
    selected_psdu_last = selected_remaining <= 14'(selected_steps);
  end

  // JOB CHECKS
  // A job that fails its check is never started, so the channel is aborted right away.
  logic check_cancel;
  logic check_abort;
  logic [1:0] check_reason;
  logic check_pass;

  always_comb begin
    check_cancel = 1'b0;
    check_abort = 1'b0;
    check_reason = REASON_OTHER;
    if (!receiving[job_channel]) begin
      check_cancel = 1'b1;
    end else if (deferred_abort[job_channel] || stop_request[job_channel]) begin
      check_abort = 1'b1;
    end else if (overrun_flag[job_channel]) begin
      check_abort = 1'b1;
      check_reason = REASON_OVERRUN;
    end else if ((selected_state == CHANNEL_PSDU) && (fifo_free < OUTPUT_ROOM)) begin
      check_abort = 1'b1;
      check_reason = REASON_STALL;
    end
    check_pass = (job_state == JOB_CHECK) && !check_cancel && !check_abort;
  end

  // JOB END
  logic end_finish;
  logic end_abort;
  logic [1:0] end_reason;
  logic end_advance;

  always_comb begin
    end_finish = 1'b0;
    end_abort = 1'b0;
    end_reason = REASON_OTHER;
    end_advance = 1'b0;
    if (frame_seen) begin
      end_finish = 1'b1;
    end else if ((job_kind == KIND_PHR) && job_terminate && !(phr_seen && phr_ok_seen)) begin
      end_abort = 1'b1;
      end_reason = REASON_HEADER;
    end else if (deferred_abort[job_channel] || stop_request[job_channel]) begin
      end_abort = 1'b1;
    end else if ((job_kind == KIND_PSDU) && job_terminate) begin
      // The frame's last job ended without frame_done from the header unit.
      end_abort = 1'b1;
    end else begin
      end_advance = 1'b1;
    end
  end

  // ABORT AND FINISH DECISIONS
  logic [3:0] abort_now;
  logic [3:0] finish_now;
  logic [3:0] advance_now;
  logic [3:0] defer_set;
  logic [1:0] reason_now [4];

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      abort_now[c] = 1'b0;
      reason_now[c] = REASON_OTHER;
      if (receiving[c] && !busy[c] && stop_request[c]) begin
        abort_now[c] = 1'b1;
      end else if ((job_state == JOB_CHECK) && busy[c] && check_abort) begin
        abort_now[c] = 1'b1;
        reason_now[c] = check_reason;
      end else if ((job_state == JOB_END) && busy[c] && end_abort) begin
        abort_now[c] = 1'b1;
        reason_now[c] = end_reason;
      end
      finish_now[c] = (job_state == JOB_END) && busy[c] && end_finish;
      advance_now[c] = (job_state == JOB_END) && busy[c] && end_advance;
      defer_set[c] = receiving[c] && busy[c] && stop_request[c] && (job_state != JOB_CHECK) &&
                     (job_state != JOB_END);
    end
  end

  // JOB ORDER
  logic [3:0] ready_new;
  logic [3:0] winner;
  logic [1:0] winner_channel;
  logic       rate_hold;
  logic       select_now;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      ready_new[c] = ready_flag[c] && window_fresh[c] && receiving[c] && !pending[c] && !busy[c];
    end

    for (int c = 0; c < 4; c++) begin
      winner[c] = pending[c];
      for (int j = 0; j < 4; j++) begin
        if ((j != c) && pending[j] && older[j][c]) winner[c] = 1'b0;
      end
    end

    winner_channel = 2'd0;
    for (int c = 3; c >= 0; c--) begin
      if (winner[c]) winner_channel = 2'(c);
    end

    rate_hold = (rate_state != RATE_IDLE) || (rate_low_request != rate_select);
    select_now = (job_state == JOB_IDLE) && !rate_hold && (pending != 4'd0);
  end

  // CLOCK GATE
  // The gate stays open during reset, so that its registers take their reset values in simulation
  // even when reset_n is low from time zero.
  logic datapath_enable;
  logic datapath_clock;

  assign datapath_enable = !reset_n || (job_state != JOB_IDLE) || (pending != 4'd0) || (ready_new != 4'd0) ||
                           (detect_accept != 4'd0);

  geode_clock_gate datapath_gate (
    .clock      (clock),
    .enable     (datapath_enable),
    .test_enable(scan_enable),
    .gated_clock(datapath_clock)
  );

  // CHANNEL STATES
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      for (int c = 0; c < 4; c++) begin
        channel_state[c] <= CHANNEL_DISABLED;
      end
      deferred_abort <= 4'd0;
      channel_search <= 4'd0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        if (abort_now[c] || finish_now[c]) begin
          if (channel_enable[c]) channel_state[c] <= CHANNEL_SEARCHING;
          else channel_state[c] <= CHANNEL_DISABLED;
        end else if (advance_now[c]) begin
          if (job_kind == KIND_LTF) channel_state[c] <= CHANNEL_PHR;
          if ((job_kind == KIND_PHR) && job_terminate) channel_state[c] <= CHANNEL_PSDU;
        end else if (detect_accept[c]) begin
          channel_state[c] <= CHANNEL_WAIT_LTF;
        end else if (searching[c] && !channel_enable[c]) begin
          channel_state[c] <= CHANNEL_DISABLED;
        end else if ((channel_state[c] == CHANNEL_DISABLED) && channel_enable[c]) begin
          channel_state[c] <= CHANNEL_SEARCHING;
        end

        if (abort_now[c] || finish_now[c]) deferred_abort[c] <= 1'b0;
        else if (defer_set[c]) deferred_abort[c] <= 1'b1;

        // A gap holds the search low, so the engine clears the channel when it rises again.
        channel_search[c] <= searching[c] && !sample_gap;
      end
    end
  end

  // READY FLAGS
  logic [23:0] distance [4];

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      distance[c] = sample_count[c] - window[c];
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      ready_flag <= 4'd0;
      overrun_flag <= 4'd0;
      window_fresh <= 4'd0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        ready_flag[c] <= !distance[c][23] && (distance[c][22:7] != 16'd0);
        overrun_flag[c] <= !distance[c][23] && ((distance[c][22:9] != 14'd0) || (distance[c][8:0] > OVERRUN_LIMIT));
        window_fresh[c] <= !(detect_accept[c] || advance_now[c]);
      end
    end
  end

  // PENDING JOBS AND THEIR ORDER
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      pending <= 4'd0;
      for (int i = 0; i < 4; i++) begin
        older[i] <= 4'd0;
      end
    end else begin
      for (int i = 0; i < 4; i++) begin
        for (int j = 0; j < 4; j++) begin
          if (j != i) begin
            if (ready_new[j]) older[i][j] <= pending[i] || (ready_new[i] && (i < j));
            else if (ready_new[i]) older[i][j] <= 1'b0;
          end
        end
      end

      for (int c = 0; c < 4; c++) begin
        if (!receiving[c] || abort_now[c] || finish_now[c]) pending[c] <= 1'b0;
        else if (select_now && (winner_channel == 2'(c))) pending[c] <= 1'b0;
        else if (ready_new[c]) pending[c] <= 1'b1;
      end
    end
  end

  // JOB SEQUENCE
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      job_state <= JOB_IDLE;
      job_channel <= 2'd0;
      job_start <= 1'b0;
      fft_start <= 1'b0;
      estimate_start <= 1'b0;
      update_start <= 1'b0;
      comb_start <= 1'b0;
      vit_start <= 1'b0;
      comb_seen <= 1'b0;
      vit_seen <= 1'b0;
      perf_loop_max_update <= 1'b0;
    end else begin
      job_start <= 1'b0;
      fft_start <= 1'b0;
      estimate_start <= 1'b0;
      update_start <= 1'b0;
      comb_start <= 1'b0;
      vit_start <= 1'b0;
      perf_loop_max_update <= 1'b0;

      case (job_state)
        JOB_IDLE: begin
          if (select_now) begin
            job_channel <= winner_channel;
            job_state <= JOB_CHECK;
          end
        end
        JOB_CHECK: begin
          if (check_pass) begin
            job_start <= 1'b1;
            job_state <= JOB_PHASE;
          end else begin
            job_state <= JOB_IDLE;
          end
        end
        JOB_PHASE: begin
          if (phase_ready) begin
            fft_start <= 1'b1;
            job_state <= JOB_FFT;
          end
        end
        JOB_FFT: begin
          if (fft_done) begin
            if (job_kind == KIND_LTF) begin
              estimate_start <= 1'b1;
              job_state <= JOB_ESTIMATE;
            end else begin
              comb_start <= 1'b1;
              vit_start <= 1'b1;
              comb_seen <= 1'b0;
              vit_seen <= 1'b0;
              job_state <= JOB_DECODE;
            end
          end
        end
        JOB_ESTIMATE: begin
          if (chest_done) begin
            perf_loop_max_update <= 1'b1;
            job_state <= JOB_END;
          end
        end
        JOB_DECODE: begin
          if (comb_done) comb_seen <= 1'b1;
          if (vit_done) vit_seen <= 1'b1;
          if ((comb_seen || comb_done) && (vit_seen || vit_done)) begin
            update_start <= 1'b1;
            job_state <= JOB_UPDATE;
          end
        end
        JOB_UPDATE: begin
          if (chest_done) begin
            perf_loop_max_update <= 1'b1;
            job_state <= JOB_END;
          end
        end
        default: begin
          job_state <= JOB_IDLE;
        end
      endcase
    end
  end

  // JOB DESCRIPTOR AND CHANNEL RECORDS
  logic [23:0] next_window;
  logic [13:0] next_remaining;
  logic [13:0] psdu_bits;

  assign next_window = job_window + SYMBOL_SAMPLES;
  assign next_remaining = selected_remaining - 14'(job_steps);
  assign psdu_bits = {phr_length_seen, 3'b000} + TAIL_BITS;

  always_ff @(posedge datapath_clock or negedge reset_n) begin
    if (!reset_n) begin
      job_kind <= KIND_LTF;
      job_mcs <= 2'd0;
      job_symbol <= 11'd0;
      job_first <= 1'b0;
      job_terminate <= 1'b0;
      job_terminate_step <= 7'd0;
      job_steps <= 7'd0;
      job_window <= 24'd0;
      phr_seen <= 1'b0;
      phr_ok_seen <= 1'b0;
      phr_mcs_seen <= 2'd0;
      phr_length_seen <= 11'd0;
      frame_seen <= 1'b0;
      perf_loop_last <= 16'd0;
      cycle_count <= 16'd0;
      for (int c = 0; c < 4; c++) begin
        window[c] <= 24'd0;
        symbol[c] <= 11'd0;
        channel_mcs[c] <= 2'd0;
        remaining_bits[c] <= 14'd0;
        ready_time[c] <= 16'd0;
      end
    end else begin
      cycle_count <= cycle_count + 16'd1;

      // The descriptor loads in every check, so that the check result drives only job_start.
      if (job_state == JOB_CHECK) begin
        job_window <= selected_window;
        job_symbol <= selected_symbol;
        job_first <= 1'b0;
        job_terminate <= 1'b0;
        job_terminate_step <= 7'd0;
        job_mcs <= 2'd0;
        job_steps <= PHR_STEPS;
        case (selected_state)
          CHANNEL_WAIT_LTF: begin
            job_kind <= KIND_LTF;
          end
          CHANNEL_PHR: begin
            job_kind <= KIND_PHR;
            job_first <= selected_symbol == 11'd0;
            if (selected_symbol == PHR_LAST_SYMBOL) begin
              job_terminate <= 1'b1;
              job_terminate_step <= PHR_TERMINATE_STEP;
            end
          end
          default: begin
            job_kind <= KIND_PSDU;
            job_mcs <= selected_mcs;
            job_steps <= selected_steps;
            job_first <= selected_symbol == PSDU_FIRST_SYMBOL;
            if (selected_psdu_last) begin
              job_terminate <= 1'b1;
              job_terminate_step <= 7'(selected_remaining - 14'd1);
            end
          end
        endcase
        phr_seen <= 1'b0;
        frame_seen <= 1'b0;
      end else begin
        if (phr_valid && (job_state != JOB_IDLE)) begin
          phr_seen <= 1'b1;
          phr_ok_seen <= phr_ok;
          phr_mcs_seen <= phr_mcs;
          phr_length_seen <= phr_length;
        end
        if (frame_done && (frame_done_channel == job_channel) && (job_state != JOB_IDLE)) begin
          frame_seen <= 1'b1;
        end
      end

      // The count runs from the cycle in which the window was seen complete, one before ready_new.
      if (((job_state == JOB_ESTIMATE) || (job_state == JOB_UPDATE)) && chest_done) begin
        perf_loop_last <= cycle_count - selected_ready_time + 16'd1;
      end

      for (int c = 0; c < 4; c++) begin
        if (ready_new[c]) ready_time[c] <= cycle_count - 16'(sample_stepped[c]);

        if (detect_accept[c]) begin
          window[c] <= detect_ltf_start + LTF_WINDOW_OFFSET;
          symbol[c] <= 11'd0;
        end else if (advance_now[c]) begin
          window[c] <= next_window;
          if (job_kind == KIND_LTF) begin
            symbol[c] <= 11'd0;
          end else if (job_kind == KIND_PHR && job_terminate) begin
            symbol[c] <= PSDU_FIRST_SYMBOL;
            channel_mcs[c] <= phr_mcs_seen;
            remaining_bits[c] <= psdu_bits;
          end else begin
            symbol[c] <= job_symbol + 11'd1;
            if (job_kind == KIND_PSDU) remaining_bits[c] <= next_remaining;
          end
        end
      end
    end
  end

  // ABORT REQUESTS
  logic [1:0] abort_next;

  always_comb begin
    abort_next = 2'd0;
    for (int c = 3; c >= 0; c--) begin
      if (abort_request[c]) abort_next = 2'(c);
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      abort_request <= 4'd0;
      for (int c = 0; c < 4; c++) begin
        abort_reason[c] <= REASON_OTHER;
      end
      abort_valid <= 1'b0;
      abort_channel <= 2'd0;
      count_abort <= 1'b0;
      event_frame_abort <= 1'b0;
      count_header_error <= 1'b0;
      count_overrun <= 1'b0;
      count_output_stall <= 1'b0;
    end else begin
      abort_valid <= abort_request != 4'd0;
      count_abort <= abort_request != 4'd0;
      event_frame_abort <= abort_request != 4'd0;
      count_header_error <= 1'b0;
      count_overrun <= 1'b0;
      count_output_stall <= 1'b0;
      if (abort_request != 4'd0) begin
        abort_channel <= abort_next;
        count_header_error <= abort_reason[abort_next] == REASON_HEADER;
        count_overrun <= abort_reason[abort_next] == REASON_OVERRUN;
        count_output_stall <= abort_reason[abort_next] == REASON_STALL;
      end

      for (int c = 0; c < 4; c++) begin
        if (abort_now[c]) begin
          abort_request[c] <= 1'b1;
          abort_reason[c] <= reason_now[c];
        end else if ((abort_request != 4'd0) && (abort_next == 2'(c))) begin
          abort_request[c] <= 1'b0;
        end
      end
    end
  end

  // RATE CHANGE
  rate_state_t rate_state_next;
  logic rate_select_next;
  logic rate_switched_now;

  always_comb begin
    rate_state_next = rate_state;
    rate_select_next = rate_select;
    rate_switched_now = 1'b0;
    case (rate_state)
      RATE_IDLE: begin
        if (rate_low_request != rate_select) rate_state_next = RATE_DRAIN;
      end
      RATE_DRAIN: begin
        if (rate_low_request == rate_select) begin
          rate_state_next = RATE_IDLE;
        end else if (job_state == JOB_IDLE) begin
          rate_select_next = rate_low_request;
          rate_state_next = RATE_SWITCH;
        end
      end
      default: begin
        if (rate_low_active == rate_select) begin
          rate_switched_now = 1'b1;
          if (rate_low_request != rate_select) rate_state_next = RATE_DRAIN;
          else rate_state_next = RATE_IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      rate_state <= RATE_IDLE;
      rate_select <= 1'b0;
      event_rate_switched <= 1'b0;
      status_rate_switch_busy <= 1'b0;
      status_rate_low_active <= 1'b0;
    end else begin
      rate_state <= rate_state_next;
      rate_select <= rate_select_next;
      event_rate_switched <= rate_switched_now;
      status_rate_switch_busy <= (rate_state_next != RATE_IDLE) || (rate_low_request != rate_select_next);
      status_rate_low_active <= rate_low_active;
    end
  end

  // FRAME ENDS AND STATUS
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      count_frame <= 1'b0;
      event_frame_done <= 1'b0;
    end else begin
      count_frame <= frame_done;
      event_frame_done <= frame_done;
    end
  end

  assign status_channel_receiving = receiving;
  assign status_channel_searching = searching;

endmodule
