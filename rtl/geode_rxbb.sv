// Two-antenna MR-OFDM option-1 receiver baseband, four channels.
module geode_rxbb (
  input  logic        clk_hi,
  input  logic        clk_lo,
  input  logic        scan_clk,
  input  logic        afe_clk,
  input  logic        host_clk,
  input  logic        rst_n,
  input  logic        afe_rst_n,
  input  logic        host_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,
  input  logic        afe_valid,
  input  logic [1:0]  afe_chan,
  input  logic [63:0] afe_data,
  output logic        mac_clk,
  output logic        mac_valid,
  input  logic        mac_ready,
  output logic [7:0]  mac_data,
  output logic [1:0]  mac_chan,
  output logic        mac_first,
  output logic        mac_last,
  output logic        mac_error,
  input  logic        host_req,
  input  logic        host_we,
  input  logic [7:0]  host_addr,
  input  logic [31:0] host_wdata,
  output logic        host_ack,
  output logic [31:0] host_rdata,
  output logic        host_irq
);

  // CLOCKS
  logic rate_select;
  logic rate_clock;
  logic rate_low_active_raw;
  logic core_clock;
  logic unused_test_leg_active;
  logic afe_clock;
  logic host_clock;

  geode_clock_mux_glitchfree u_rate_mux (
    .clock0(clk_hi),
    .clock1(clk_lo),
    .select(rate_select),
    .reset_n(rst_n),
    .clock_out(rate_clock),
    .active1(rate_low_active_raw)
  );

  geode_clock_mux_glitchfree u_test_mux (
    .clock0(rate_clock),
    .clock1(scan_clk),
    .select(test_mode),
    .reset_n(rst_n),
    .clock_out(core_clock),
    .active1(unused_test_leg_active)
  );

  geode_clock_mux_static u_afe_clock_mux (
    .functional_clock(afe_clk),
    .test_clock(core_clock),
    .test_mode(test_mode),
    .clock_out(afe_clock)
  );

  geode_clock_mux_static u_host_clock_mux (
    .functional_clock(host_clk),
    .test_clock(core_clock),
    .test_mode(test_mode),
    .clock_out(host_clock)
  );

  assign mac_clk = core_clock;

  // RESET
  logic reset_n;

  geode_reset_synchronizer u_core_reset (
    .clock(core_clock),
    .reset_in_n(rst_n),
    .test_mode(test_mode),
    .reset_out_n(reset_n)
  );

  logic rate_low_active;

  geode_synchronizer u_rate_active_sync (
    .clock(core_clock),
    .reset_n(reset_n),
    .data_in(rate_low_active_raw),
    .data_out(rate_low_active)
  );

  // SCAN
  // The flow stitches the chains and reconnects scan_out.
  assign scan_out = 8'h00;

  // JOB DESCRIPTOR
  logic [1:0]  job_channel;
  logic [1:0]  job_kind;
  logic [1:0]  job_mcs;
  logic [10:0] job_symbol;
  logic        job_first;
  logic        job_terminate;
  logic [6:0]  job_terminate_step;
  logic [6:0]  job_steps;
  logic [23:0] job_window;
  logic        job_start;
  logic        fft_start;
  logic        estimate_start;
  logic        update_start;
  logic        comb_start;
  logic        vit_start;
  logic        phase_ready;
  logic        fft_done;
  logic        chest_done;
  logic        comb_done;
  logic        vit_done;

  // SAMPLE PATH
  logic        sample_valid;
  logic [1:0]  sample_channel;
  logic [63:0] sample_data;
  logic        overflow_event;
  logic [16:0] overflow_drops;
  logic        sample_gap;

  geode_afe_fifo u_afe_fifo (
    .afe_clock(afe_clock),
    .afe_rst_n(afe_rst_n),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .afe_valid(afe_valid),
    .afe_chan(afe_chan),
    .afe_data(afe_data),
    .clock(core_clock),
    .reset_n(reset_n),
    .scan_enable(scan_en),
    .sample_valid(sample_valid),
    .sample_channel(sample_channel),
    .sample_data(sample_data),
    .overflow_event(overflow_event),
    .overflow_drops(overflow_drops),
    .sample_gap(sample_gap)
  );

  logic [23:0] sample_count0;
  logic [23:0] sample_count1;
  logic [23:0] sample_count2;
  logic [23:0] sample_count3;
  logic        new_sample_valid;
  logic [1:0]  new_sample_channel;
  logic [23:0] new_sample_index;
  logic [63:0] new_sample_data;
  logic        acq_read_request;
  logic [1:0]  acq_read_channel;
  logic [8:0]  acq_read_address;
  logic        acq_read_grant;
  logic        acq_read_valid;
  logic [63:0] acq_read_data;
  logic        fft_read_request;
  logic [1:0]  fft_read_channel;
  logic [8:0]  fft_read_address;
  logic        fft_read_grant;
  logic        fft_read_valid;
  logic [63:0] fft_read_data;

  geode_ring_ctrl u_ring_ctrl (
    .clock(core_clock),
    .reset_n(reset_n),
    .scan_enable(scan_en),
    .sample_valid(sample_valid),
    .sample_channel(sample_channel),
    .sample_data(sample_data),
    .sample_count0(sample_count0),
    .sample_count1(sample_count1),
    .sample_count2(sample_count2),
    .sample_count3(sample_count3),
    .new_sample_valid(new_sample_valid),
    .new_sample_channel(new_sample_channel),
    .new_sample_index(new_sample_index),
    .new_sample_data(new_sample_data),
    .acq_read_request(acq_read_request),
    .acq_read_channel(acq_read_channel),
    .acq_read_address(acq_read_address),
    .acq_read_grant(acq_read_grant),
    .acq_read_valid(acq_read_valid),
    .acq_read_data(acq_read_data),
    .fft_read_request(fft_read_request),
    .fft_read_channel(fft_read_channel),
    .fft_read_address(fft_read_address),
    .fft_read_grant(fft_read_grant),
    .fft_read_valid(fft_read_valid),
    .fft_read_data(fft_read_data)
  );

  // ACQUISITION
  logic [3:0]  channel_search;
  logic [15:0] energy_floor;
  logic        detect_valid;
  logic [1:0]  detect_channel;
  logic [23:0] detect_ltf_start;
  logic [20:0] detect_increment;

  geode_acq u_acq (
    .clock(core_clock),
    .reset_n(reset_n),
    .scan_enable(scan_en),
    .new_sample_valid(new_sample_valid),
    .new_sample_channel(new_sample_channel),
    .new_sample_index(new_sample_index),
    .new_sample_data(new_sample_data),
    .acq_read_request(acq_read_request),
    .acq_read_channel(acq_read_channel),
    .acq_read_address(acq_read_address),
    .acq_read_grant(acq_read_grant),
    .acq_read_valid(acq_read_valid),
    .acq_read_data(acq_read_data),
    .channel_search(channel_search),
    .energy_floor(energy_floor),
    .detect_valid(detect_valid),
    .detect_channel(detect_channel),
    .detect_ltf_start(detect_ltf_start),
    .detect_increment(detect_increment)
  );

  // DEROTATOR AND FFT
  logic        rotate_valid_in;
  logic [6:0]  rotate_offset;
  logic [63:0] rotate_data_in;
  logic        rotate_valid_out;
  logic [63:0] rotate_data_out;
  logic        track_valid;
  logic [1:0]  track_channel;
  logic [23:0] track_phase;
  logic [3:0]  integral_shift;
  logic [3:0]  proportional_shift;

  geode_derot u_derot (
    .clock(core_clock),
    .reset_n(reset_n),
    .scan_enable(scan_en),
    .detect_valid(detect_valid),
    .detect_channel(detect_channel),
    .detect_ltf_start(detect_ltf_start),
    .detect_increment(detect_increment),
    .job_start(job_start),
    .job_channel(job_channel),
    .job_window(job_window),
    .phase_ready(phase_ready),
    .rotate_valid_in(rotate_valid_in),
    .rotate_offset(rotate_offset),
    .rotate_data_in(rotate_data_in),
    .rotate_valid_out(rotate_valid_out),
    .rotate_data_out(rotate_data_out),
    .track_valid(track_valid),
    .track_channel(track_channel),
    .track_phase(track_phase),
    .integral_shift(integral_shift),
    .proportional_shift(proportional_shift)
  );

  logic        comb_tone_read_request;
  logic [6:0]  comb_tone_read_bin;
  logic        chest_tone_read_request;
  logic [6:0]  chest_tone_read_bin;
  logic        tone_read_request;
  logic [6:0]  tone_read_bin;
  logic        tone_read_valid;
  logic [31:0] tone_y0;
  logic [31:0] tone_y1;

  // The combiner and the estimator never read tones at the same time, and each drives zero when idle.
  assign tone_read_request = comb_tone_read_request | chest_tone_read_request;
  assign tone_read_bin = comb_tone_read_bin | chest_tone_read_bin;

  geode_fft u_fft (
    .clock(core_clock),
    .reset_n(reset_n),
    .scan_enable(scan_en),
    .fft_start(fft_start),
    .job_channel(job_channel),
    .job_window(job_window),
    .fft_done(fft_done),
    .fft_read_request(fft_read_request),
    .fft_read_channel(fft_read_channel),
    .fft_read_address(fft_read_address),
    .fft_read_grant(fft_read_grant),
    .fft_read_valid(fft_read_valid),
    .fft_read_data(fft_read_data),
    .rotate_valid_in(rotate_valid_in),
    .rotate_offset(rotate_offset),
    .rotate_data_in(rotate_data_in),
    .rotate_valid_out(rotate_valid_out),
    .rotate_data_out(rotate_data_out),
    .tone_read_request(tone_read_request),
    .tone_read_bin(tone_read_bin),
    .tone_read_valid(tone_read_valid),
    .tone_y0(tone_y0),
    .tone_y1(tone_y1)
  );

  // CHANNEL ESTIMATOR AND COMBINER
  logic        estimate_read_request;
  logic [8:0]  estimate_read_address;
  logic        estimate_read_valid;
  logic [63:0] estimate_read_data;
  logic [6:0]  reenc_query_index;
  logic [1:0]  reenc_query_symbol;
  logic [3:0]  update_shift;

  geode_chest u_chest (
    .clock(core_clock),
    .reset_n(reset_n),
    .scan_enable(scan_en),
    .estimate_start(estimate_start),
    .update_start(update_start),
    .job_channel(job_channel),
    .job_kind(job_kind),
    .job_mcs(job_mcs),
    .job_symbol(job_symbol),
    .chest_done(chest_done),
    .chest_tone_read_request(chest_tone_read_request),
    .chest_tone_read_bin(chest_tone_read_bin),
    .tone_read_valid(tone_read_valid),
    .tone_y0(tone_y0),
    .tone_y1(tone_y1),
    .estimate_read_request(estimate_read_request),
    .estimate_read_address(estimate_read_address),
    .estimate_read_valid(estimate_read_valid),
    .estimate_read_data(estimate_read_data),
    .reenc_query_index(reenc_query_index),
    .reenc_query_symbol(reenc_query_symbol),
    .update_shift(update_shift)
  );

  logic        soft_valid;
  logic [7:0]  soft_i;
  logic [7:0]  soft_q;
  logic        soft_last;
  logic        lqi_pilot_clock;
  logic [27:0] lqi_combined_real;
  logic [27:0] lqi_combined_imaginary;
  logic [2:0]  lqi_combined_exponent;
  logic        lqi_pilot_term_negative;
  logic        lqi_stage_valid;
  logic        lqi_stage_pilot;
  logic [2:0]  lqi_accumulate_count;
  logic [25:0] lqi_power;
  logic        lqi_power_ready;
  logic [4:0]  lqi_shift;

  geode_comb u_comb (
    .clock(core_clock),
    .reset_n(reset_n),
    .scan_enable(scan_en),
    .comb_start(comb_start),
    .job_channel(job_channel),
    .job_mcs(job_mcs),
    .job_symbol(job_symbol),
    .comb_done(comb_done),
    .comb_tone_read_request(comb_tone_read_request),
    .comb_tone_read_bin(comb_tone_read_bin),
    .tone_read_valid(tone_read_valid),
    .tone_y0(tone_y0),
    .tone_y1(tone_y1),
    .estimate_read_request(estimate_read_request),
    .estimate_read_address(estimate_read_address),
    .estimate_read_valid(estimate_read_valid),
    .estimate_read_data(estimate_read_data),
    .soft_valid(soft_valid),
    .soft_i(soft_i),
    .soft_q(soft_q),
    .soft_last(soft_last),
    .track_valid(track_valid),
    .track_channel(track_channel),
    .track_phase(track_phase),
    .lqi_clock(lqi_pilot_clock),
    .lqi_combined_real(lqi_combined_real),
    .lqi_combined_imaginary(lqi_combined_imaginary),
    .lqi_combined_exponent(lqi_combined_exponent),
    .lqi_pilot_term_negative(lqi_pilot_term_negative),
    .lqi_stage_valid(lqi_stage_valid),
    .lqi_stage_pilot(lqi_stage_pilot),
    .lqi_accumulate_count(lqi_accumulate_count),
    .lqi_power(lqi_power),
    .lqi_power_ready(lqi_power_ready),
    .lqi_shift(lqi_shift)
  );

  // DEMAPPER AND DEINTERLEAVER
  logic        coded_valid;
  logic [3:0]  coded_soft;
  logic        coded_last;
  logic        pair_valid;
  logic [3:0]  pair_soft0;
  logic [3:0]  pair_soft1;
  logic        pair_last;
  logic        pair_ready;

  geode_demap u_demap (
    .clock(core_clock),
    .reset_n(reset_n),
    .scan_enable(scan_en),
    .job_mcs(job_mcs),
    .soft_valid(soft_valid),
    .soft_i(soft_i),
    .soft_q(soft_q),
    .soft_last(soft_last),
    .coded_valid(coded_valid),
    .coded_soft(coded_soft),
    .coded_last(coded_last)
  );

  geode_deint u_deint (
    .clock(core_clock),
    .reset_n(reset_n),
    .scan_enable(scan_en),
    .job_mcs(job_mcs),
    .coded_valid(coded_valid),
    .coded_soft(coded_soft),
    .coded_last(coded_last),
    .pair_valid(pair_valid),
    .pair_soft0(pair_soft0),
    .pair_soft1(pair_soft1),
    .pair_last(pair_last),
    .pair_ready(pair_ready)
  );

  // DECODER
  logic        bit_valid;
  logic        bit_value;
  logic [5:0]  symbol_start_state;
  logic        symbol_bit_valid;
  logic        symbol_bit_value;

  geode_vit #(.ACS_UNITS(8)) u_vit (
    .clock(core_clock),
    .reset_n(reset_n),
    .scan_enable(scan_en),
    .vit_start(vit_start),
    .job_channel(job_channel),
    .job_kind(job_kind),
    .job_first(job_first),
    .job_terminate(job_terminate),
    .job_terminate_step(job_terminate_step),
    .job_steps(job_steps),
    .pair_valid(pair_valid),
    .pair_soft0(pair_soft0),
    .pair_soft1(pair_soft1),
    .pair_last(pair_last),
    .pair_ready(pair_ready),
    .bit_valid(bit_valid),
    .bit_value(bit_value),
    .symbol_start_state(symbol_start_state),
    .symbol_bit_valid(symbol_bit_valid),
    .symbol_bit_value(symbol_bit_value),
    .vit_done(vit_done)
  );

  geode_reenc u_reenc (
    .clock(core_clock),
    .reset_n(reset_n),
    .scan_enable(scan_en),
    .job_mcs(job_mcs),
    .vit_start(vit_start),
    .symbol_start_state(symbol_start_state),
    .symbol_bit_valid(symbol_bit_valid),
    .symbol_bit_value(symbol_bit_value),
    .reenc_query_index(reenc_query_index),
    .reenc_query_symbol(reenc_query_symbol)
  );

  // HEADER AND OUTPUT
  logic        abort_valid;
  logic [1:0]  abort_channel;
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
  logic [5:0]  fifo_free;

  geode_hdr u_hdr (
    .clock(core_clock),
    .reset_n(reset_n),
    .scan_enable(scan_en),
    .job_channel(job_channel),
    .job_kind(job_kind),
    .job_first(job_first),
    .bit_valid(bit_valid),
    .bit_value(bit_value),
    .abort_valid(abort_valid),
    .abort_channel(abort_channel),
    .phr_valid(phr_valid),
    .phr_ok(phr_ok),
    .phr_mcs(phr_mcs),
    .phr_length(phr_length),
    .byte_valid(byte_valid),
    .byte_data(byte_data),
    .byte_channel(byte_channel),
    .byte_first(byte_first),
    .byte_last(byte_last),
    .frame_done(frame_done),
    .frame_done_channel(frame_done_channel)
  );

  geode_mac_out u_mac_out (
    .clock(core_clock),
    .reset_n(reset_n),
    .scan_enable(scan_en),
    .byte_valid(byte_valid),
    .byte_data(byte_data),
    .byte_channel(byte_channel),
    .byte_first(byte_first),
    .byte_last(byte_last),
    .abort_valid(abort_valid),
    .abort_channel(abort_channel),
    .fifo_free(fifo_free),
    .mac_valid(mac_valid),
    .mac_data(mac_data),
    .mac_chan(mac_chan),
    .mac_first(mac_first),
    .mac_last(mac_last),
    .mac_error(mac_error),
    .mac_ready(mac_ready)
  );

  // SCHEDULER AND REGISTERS
  logic [3:0]  channel_enable;
  logic        rate_low_request;
  logic        status_rate_low_active;
  logic        status_rate_switch_busy;
  logic [3:0]  status_channel_receiving;
  logic [3:0]  status_channel_searching;
  logic        event_frame_done;
  logic        event_frame_abort;
  logic        event_rate_switched;
  logic        count_header_error;
  logic        count_abort;
  logic        count_frame;
  logic        count_overrun;
  logic        count_output_stall;
  logic [15:0] perf_loop_last;
  logic        perf_loop_max_update;
  logic        lqi_register_clock;
  logic        lqi_request_sync;
  logic        lqi_acknowledge;
  logic        lqi_request_write;
  logic [7:0]  lqi_request_address;
  logic [7:0]  link_quality_read;

  geode_sched u_sched (
    .clock(core_clock),
    .reset_n(reset_n),
    .scan_enable(scan_en),
    .sample_count0(sample_count0),
    .sample_count1(sample_count1),
    .sample_count2(sample_count2),
    .sample_count3(sample_count3),
    .sample_gap(sample_gap),
    .detect_valid(detect_valid),
    .detect_channel(detect_channel),
    .detect_ltf_start(detect_ltf_start),
    .channel_search(channel_search),
    .job_channel(job_channel),
    .job_kind(job_kind),
    .job_mcs(job_mcs),
    .job_symbol(job_symbol),
    .job_first(job_first),
    .job_terminate(job_terminate),
    .job_terminate_step(job_terminate_step),
    .job_steps(job_steps),
    .job_window(job_window),
    .job_start(job_start),
    .fft_start(fft_start),
    .estimate_start(estimate_start),
    .update_start(update_start),
    .comb_start(comb_start),
    .vit_start(vit_start),
    .phase_ready(phase_ready),
    .fft_done(fft_done),
    .chest_done(chest_done),
    .comb_done(comb_done),
    .vit_done(vit_done),
    .phr_valid(phr_valid),
    .phr_ok(phr_ok),
    .phr_mcs(phr_mcs),
    .phr_length(phr_length),
    .frame_done(frame_done),
    .frame_done_channel(frame_done_channel),
    .fifo_free(fifo_free),
    .abort_valid(abort_valid),
    .abort_channel(abort_channel),
    .channel_enable(channel_enable),
    .rate_low_request(rate_low_request),
    .rate_select(rate_select),
    .rate_low_active(rate_low_active),
    .status_rate_low_active(status_rate_low_active),
    .status_rate_switch_busy(status_rate_switch_busy),
    .status_channel_receiving(status_channel_receiving),
    .status_channel_searching(status_channel_searching),
    .event_frame_done(event_frame_done),
    .event_frame_abort(event_frame_abort),
    .event_rate_switched(event_rate_switched),
    .count_header_error(count_header_error),
    .count_abort(count_abort),
    .count_frame(count_frame),
    .count_overrun(count_overrun),
    .count_output_stall(count_output_stall),
    .perf_loop_last(perf_loop_last),
    .perf_loop_max_update(perf_loop_max_update)
  );

  geode_regs u_regs (
    .host_clock(host_clock),
    .host_rst_n(host_rst_n),
    .test_mode(test_mode),
    .host_req(host_req),
    .host_we(host_we),
    .host_addr(host_addr),
    .host_wdata(host_wdata),
    .host_ack(host_ack),
    .host_rdata(host_rdata),
    .host_irq(host_irq),
    .clock(core_clock),
    .reset_n(reset_n),
    .scan_enable(scan_en),
    .channel_enable(channel_enable),
    .rate_low_request(rate_low_request),
    .energy_floor(energy_floor),
    .integral_shift(integral_shift),
    .proportional_shift(proportional_shift),
    .update_shift(update_shift),
    .status_rate_low_active(status_rate_low_active),
    .status_rate_switch_busy(status_rate_switch_busy),
    .status_channel_receiving(status_channel_receiving),
    .status_channel_searching(status_channel_searching),
    .event_frame_done(event_frame_done),
    .event_frame_abort(event_frame_abort),
    .event_rate_switched(event_rate_switched),
    .overflow_event(overflow_event),
    .overflow_drops(overflow_drops),
    .count_header_error(count_header_error),
    .count_abort(count_abort),
    .count_frame(count_frame),
    .count_overrun(count_overrun),
    .count_output_stall(count_output_stall),
    .perf_loop_last(perf_loop_last),
    .perf_loop_max_update(perf_loop_max_update),
    .lqi_clock(lqi_register_clock),
    .lqi_request_sync(lqi_request_sync),
    .lqi_acknowledge(lqi_acknowledge),
    .lqi_request_write(lqi_request_write),
    .lqi_request_address(lqi_request_address),
    .link_quality_read(link_quality_read)
  );

  // LINK QUALITY
  geode_lqi u_lqi (
    .clock(core_clock),
    .pilot_clock(lqi_pilot_clock),
    .register_clock(lqi_register_clock),
    .reset_n(reset_n),
    .combined_real(lqi_combined_real),
    .combined_imaginary(lqi_combined_imaginary),
    .combined_exponent(lqi_combined_exponent),
    .pilot_term_negative(lqi_pilot_term_negative),
    .sum_stage_valid(lqi_stage_valid),
    .sum_stage_pilot(lqi_stage_pilot),
    .accumulate_count(lqi_accumulate_count),
    .power(lqi_power),
    .power_ready(lqi_power_ready),
    .shift(lqi_shift),
    .job_channel(job_channel),
    .job_symbol(job_symbol),
    .event_frame_done(event_frame_done),
    .frame_done_channel(frame_done_channel),
    .request_sync(lqi_request_sync),
    .acknowledge(lqi_acknowledge),
    .request_write(lqi_request_write),
    .request_address(lqi_request_address),
    .link_quality_read(link_quality_read)
  );

endmodule
