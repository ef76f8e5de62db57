# PATCH PORTS TO 1.0
# One row per patch port: the 1.0 object by its RTL name and the pin that the port meets. A bus row
# [*] pairs the port's bits with the object's bits of the same index. An input on Q reads the flop's
# output net and an input on D the net now on the flop's input; an output on D takes over that pin.
# A clock input on GCLK hangs under the tree of the named gate, and a reset input on RESET_B joins
# the reset tree of the named flop.
set eco_connections {
  comb_combined_real[*]       u_comb/combined_real[*]                   Q
  comb_combined_imaginary[*]  u_comb/combined_imaginary[*]              Q
  comb_combined_exponent[*]   u_comb/combined_exponent[*]               Q
  comb_pilot_term_negative    u_comb/pilot_term_negative                Q
  comb_stage_valid_6          u_comb/stage_valid[6]                     Q
  comb_stage_pilot_6          u_comb/stage_pilot[6]                     Q
  comb_accumulate_count[*]    u_comb/accumulate_count[*]                Q
  comb_power[*]               u_comb/power[*]                           Q
  comb_power_ready            u_comb/power_ready                        Q
  comb_shift[*]               u_comb/shift[*]                           Q

  sched_job_channel[*]        u_sched/job_channel[*]                    Q
  sched_job_symbol[*]         u_sched/job_symbol[*]                     Q
  sched_event_frame_done      u_sched/event_frame_done                  Q

  # Synthesis merged frame_done_channel into byte_channel, which loads the same value in the same
  # cycle, so 1.0 has only the flop named byte_channel.
  hdr_frame_done_channel[*]   u_hdr/byte_channel[*]                     Q

  regs_request_sync           u_regs/request_synchronizer/data_out      Q
  regs_acknowledge            u_regs/acknowledge                        Q
  regs_request_write          u_regs/host_side/request_write            Q
  regs_request_address[*]     u_regs/host_side/request_address[*]       Q

  regs_read_data_d[*]         u_regs/read_data[*]                       D
  regs_read_data_d_new[*]     u_regs/read_data[*]                       D

  pilot_clock                 u_comb/datapath_gate                      GCLK
  register_clock              u_regs/counter_gate                       GCLK
  reset_n                     u_regs/acknowledge                        RESET_B
}
