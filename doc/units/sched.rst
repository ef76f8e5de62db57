Scheduler (geode_sched)
=======================

The scheduler keeps one record per channel, starts one job at a time through the shared units, and
decides every frame abort. It has no arithmetic beyond 24-bit index differences and small counters.
All its outputs are registered, except the status bits, which decode the channel states directly.

Channel records
---------------

================  ======  ==================================================================
register          bits    meaning
================  ======  ==================================================================
state             3       disabled, searching, waiting for the LTF window, PHR, PSDU
window            24      W of the channel's next job
symbol            11      s of the next PHR or PSDU job
mcs               2       MCS of the PSDU, from the PHR
remaining         14      PSDU data and tail bits from the next job on
ready time        16      cycle count when the next window was first seen complete
================  ======  ==================================================================

On a detection of a searching channel we set W = T + 184 and move the channel to the LTF wait. Each
job that advances the channel adds 160 to W, so the PHR symbols get W = T + 344 + 160 s without a
multiplier. A detection is taken only while the channel is searching, enabled, outside a sample gap
and while its ``channel_search`` bit is high.

``channel_search[c]`` is registered and is high while the channel is searching and ``sample_gap`` is
low. A channel that leaves searching drops it for at least one cycle, so the acquisition engine always
sees a rising bit when the search starts again.

Windows and job order
---------------------

For every channel we register two flags each cycle from d = (sample_count - W) mod 2^24.

- Ready: 128 <= d < 2^23.
- Overrun: d > 496 and d < 2^23.

A channel becomes pending in the first cycle in which its ready flag holds, while it receives and has
no job in flight. The flags are ignored for one cycle after W changes, so they never reflect the old
window. A 4x4 order matrix records which pending channel became pending first. Channels that become
pending in the same cycle are ordered by channel number. When no job is in flight and no rate change
is pending, the oldest pending channel is selected.

Job sequence
------------

=============  ====================================  ==================================
state          pulse on entry                        leaves on
=============  ====================================  ==================================
check          none (descriptor loads)               next cycle: start, abort or cancel
phase          ``job_start``                         ``phase_ready``
fft            ``fft_start``                         ``fft_done``
estimate       ``estimate_start`` (LTF job)          ``chest_done``
decode         ``comb_start`` and ``vit_start``      both ``comb_done`` and ``vit_done``
update         ``update_start``                      ``chest_done``
end            none (record update, aborts)          next cycle
=============  ====================================  ==================================

Each start pulse comes in the cycle after the done pulse that enables it. ``comb_done`` and
``vit_done`` may come in either order or together. The descriptor is loaded in the check cycle and
stays unchanged until the cycle after the job's last ``chest_done``.

======================  =========  ================  ==================================
field                   LTF        PHR (s = 0..2)    PSDU (s = 3 on)
======================  =========  ================  ==================================
``job_kind``            0          1                 2
``job_mcs``             0          0                 PHR rate field
``job_symbol``          0          s                 s
``job_steps``           12         12                N_dbps
``job_first``           0          s = 0             s = 3
``job_terminate``       0          s = 2             remaining <= N_dbps
``job_terminate_step``  0          11 on s = 2       remaining - 1 on the last symbol
``job_window``          T + 184    W                 W
======================  =========  ================  ==================================

At the end of the PHR's last job, remaining is set to 8 L + 6. Each PSDU job that is not the last
subtracts N_dbps. The last job is therefore symbol 3 + N_sym - 1 with N_sym = ceil((8 L + 6) / N_dbps),
and its terminate step is (8 L + 6 - 1) mod N_dbps, with no divider.

The PHR result (``phr_valid`` with its fields) is latched whenever it arrives during a job and judged
at the job's end, so the header unit may report it before or after ``vit_done``.

Frame ends and aborts
---------------------

``frame_done`` is passed on at once as ``count_frame`` and ``event_frame_done``, and the channel
returns to searching (or to disabled) at the end of its job.

===============================  ====================================  ========================
cause                            when                                  counter besides abort
===============================  ====================================  ========================
invalid PHR (or none reported)   end of the PHR's last job             ``count_header_error``
ring overrun flag                check of any job, LTF included        ``count_overrun``
``fifo_free`` below 20           check of a PSDU job                   ``count_output_stall``
disable or sample gap            at once, or at the end of the job     none
                                 in flight for that channel
missing ``frame_done``           end of the last PSDU job              none
===============================  ====================================  ========================

A job that fails its check is not started. An abort moves the channel to searching (disabled if its
enable is low) in the cycle of the decision, and queues a request. The queue sends one
``abort_valid`` a cycle, lowest channel first, two cycles after the decision, with ``count_abort``,
``event_frame_abort`` and the reason pulse in the same cycle. A disable or a gap that meets a channel
in its check cycle aborts it there, before ``job_start``.

Aborts of a channel in flight wait for the job's end because the decoder still sends that job's bits
to the header unit. Clearing the header state earlier would let those bits open a false PHR.

Rate change
-----------

=======  ===========================================================================
state    action
=======  ===========================================================================
idle     ``rate_low_request`` differs from ``rate_select``: go to drain
drain    request back to ``rate_select``: go to idle, no switch and no event.
         Otherwise, once no job is in flight, flip ``rate_select`` and go to switch
switch   wait until ``rate_low_active`` equals ``rate_select``, pulse
         ``event_rate_switched``, then go to idle (or to drain if the request changed again)
=======  ===========================================================================

New jobs are held from the first cycle in which the request differs from ``rate_select`` until the
switch ends. ``status_rate_switch_busy`` is high over the same span and falls in the cycle of
``event_rate_switched``. ``status_rate_low_active`` is ``rate_low_active`` registered once.

Performance counter
-------------------

A 16-bit cycle count runs whenever the datapath clock is enabled, which covers every cycle from a
window's first sight to the end of its job. ``perf_loop_last`` is m - n, where m is the cycle of the
job's last ``chest_done`` and n is the first cycle in which the ``sample_count`` input showed the
window complete. ``perf_loop_max_update`` pulses in the cycle after m, with the new value.

When the window was already complete as the channel moved to it (only when jobs fall behind), n is
taken as two cycles after the previous job's ``chest_done``, the first cycle in which the scheduler
sees the new window. The overrun check ends any job that waits longer than 496 samples, so the count
cannot pass 2^16 in either mode.

Latencies
---------

=======================================================  ======
step                                                     cycles
=======================================================  ======
window complete to ``job_start``, no job in the way      4
any done pulse to the next start pulse                   1
last ``chest_done`` to the next pending ``job_start``    4
abort decision to ``abort_valid``                        2
=======================================================  ======

Against the cycle budget's 10 cycles from window complete to FFT start, the scheduler takes 5
(4 to ``job_start``, 1 from ``phase_ready`` to ``fft_start``), which leaves 5 for the derotator's
phase computation. The other handshakes add 4 cycles a job in all.

Clock gating
------------

One gate serves the channel records, the descriptor, the latched PHR result and the cycle count. It is
open while a job is in flight, a channel is pending or becoming pending, a detection is taken, and
during reset. The states, flags, order matrix, abort queue and rate logic run on the free clock.

Verification
------------

The unit bench drives sample counts (one sample per 16 cycles, per-channel phases), detections and
fake units that answer every start pulse after random delays, and reports PHR results and frame ends
in the decoder window. It predicts every descriptor, the order among complete windows, each
``perf_loop_last``, every abort with its reason, and the rate switch sequence.

=====================  ===============================================================
scenario               covers
=====================  ===============================================================
single frame           LTF, three PHR jobs, two PSDU jobs at MCS1, L = 5
four aligned channels  ties in every symbol, every MCS, N_sym from 2 to 6
staggered channels     order by completion, a bad PHR, a last job without frame end
output room            ``fifo_free`` of 20 passes, 19 aborts
overrun                a channel checked exactly 497 samples past W aborts, 496 runs
disable                in flight (after the job), receiving (at once), searching
sample gap             receiving channels abort, search drops and restarts
rate change            switch during a job, switch back, a withdrawn request
=====================  ===============================================================

Run from the repository root::

    verilator --binary --timing -j 2 -CFLAGS -O0 -Wno-fatal -Wno-lint -Wno-style \
      -Mdir build/unit/sched --top-module sched_tb tests/unit/sched_tb.sv \
      rtl/geode_phy_pkg.sv rtl/geode_clock_gate.sv rtl/geode_sched.sv \
      -v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
      -v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
    build/unit/sched/Vsched_tb +verilator+quiet

The bench ran 138 jobs with 12 frames and 9 aborts, checked every descriptor and performance count,
and printed UNIT PASS in about 6 s. Altered copies of the unit (tie order reversed, order by channel
number only, overrun limit 495 or 497, room limit 19, rate flip during a job, performance count one
short, terminate step one high, a disable that aborts a channel in flight) each made it fail.

Results
-------

=========================  ===========================
item                       value
=========================  ===========================
cells (yosys, abc)         2,601, 454 of them flops
worst setup slack          1.57 ns at 8.333 ns, slow corner, unplaced
worst path                 ``job_channel`` through the record mux and the cycle-count subtraction
                           into ``perf_loop_last``
=========================  ===========================
