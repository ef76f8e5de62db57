// Link quality unit and its OR into the register read word, synthesized alone for the ECO.
module geode_lqi_patch (
  input  logic               pilot_clock,
  input  logic               register_clock,
  input  logic               reset_n,

  input  logic signed [27:0] comb_combined_real,
  input  logic signed [27:0] comb_combined_imaginary,
  input  logic [2:0]         comb_combined_exponent,
  input  logic               comb_pilot_term_negative,
  input  logic               comb_stage_valid_6,
  input  logic               comb_stage_pilot_6,
  input  logic [2:0]         comb_accumulate_count,
  input  logic [25:0]        comb_power,
  input  logic               comb_power_ready,
  input  logic [4:0]         comb_shift,

  input  logic [1:0]         sched_job_channel,
  input  logic [10:0]        sched_job_symbol,
  input  logic               sched_event_frame_done,

  input  logic [1:0]         hdr_frame_done_channel,

  input  logic               regs_request_sync,
  input  logic               regs_acknowledge,
  input  logic               regs_request_write,
  input  logic [7:0]         regs_request_address,

  input  logic [7:0]         regs_read_data_d,
  output logic [7:0]         regs_read_data_d_new
);

  logic [7:0] link_quality_read;

  // The unit's free clock serves only its assertions, which synthesis drops.
  geode_lqi u_lqi (
    .clock              (1'b0),
    .pilot_clock        (pilot_clock),
    .register_clock     (register_clock),
    .reset_n            (reset_n),
    .combined_real      (comb_combined_real),
    .combined_imaginary (comb_combined_imaginary),
    .combined_exponent  (comb_combined_exponent),
    .pilot_term_negative(comb_pilot_term_negative),
    .sum_stage_valid    (comb_stage_valid_6),
    .sum_stage_pilot    (comb_stage_pilot_6),
    .accumulate_count   (comb_accumulate_count),
    .power              (comb_power),
    .power_ready        (comb_power_ready),
    .shift              (comb_shift),
    .job_channel        (sched_job_channel),
    .job_symbol         (sched_job_symbol),
    .event_frame_done   (sched_event_frame_done),
    .frame_done_channel (hdr_frame_done_channel),
    .request_sync       (regs_request_sync),
    .acknowledge        (regs_acknowledge),
    .request_write      (regs_request_write),
    .request_address    (regs_request_address),
    .link_quality_read  (link_quality_read)
  );

  // The 1.0 read word stays as it is, and 0x14 to 0x17 read zero there.
  assign regs_read_data_d_new = regs_read_data_d | link_quality_read;

endmodule
