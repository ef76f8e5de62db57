Link quality (geode_lqi)
========================

The link quality unit gives every frame an 8-bit link quality indicator (LQI) from a signal-to-noise
estimate on its three PHR symbols. The signal term is the combiner's own pilot power ``P = |c'|^2`` with
its shift k. The noise term N sums the magnitudes of the exact complex differences of neighbouring
combined pilots, each multiplied by its known value B(i) Q(s). All eight pilots of a symbol carry the
same common phase, so the difference cancels it exactly and leaves the noise and the channel's change
over the 14 tones between pilots. N is never a power minus a coherent power. Both terms enter as
binary logarithms in eighths, so the unit needs no multiplier and no divider.

The unit listens to the combiner's pilot pass and adds nothing to a job's cycles. It holds one pilot
at a time, one sum per channel and the four LINK_QUALITY registers. At the end of a frame that ends
normally the channel's sum is mapped to 0 to 255 and loaded into its register, which the register
unit reads at 0x14 to 0x17.

The estimate update's difference E - H at the pilot tones was the other candidate. It is formed
before any common-phase correction (E = Y conj(X) against the stored H), so a residual CFO adds
H (exp(j theta) - 1) to it. We take the pilots, whose difference is free of the common phase by
construction and needs only one held pilot. In the sweep below the update's difference was also
monotonic and showed no CFO dependence either, with about 60% of the pilots' scatter, because the
residual phase after the coarse estimate stays small in the model's flat channel.

Ports
-----

All inputs are outputs of 1.0 flops (or 1.0 gated clocks), so that the ECO connects them by the
flops' RTL names.

=======================  ===  ====  =========================================================
port                     dir  bits  use
=======================  ===  ====  =========================================================
clock                    in   1     free core clock, assertions only
pilot_clock              in   1     u_comb.datapath_clock, from ``u_comb.datapath_gate``
register_clock           in   1     u_regs.counter_clock, from ``u_regs.counter_gate``
reset_n                  in   1     core reset, LINK_QUALITY only
combined_real            in   28    comb's z_m of the tone in stage 6, real part
combined_imaginary       in   28    its imaginary part
combined_exponent        in   3     its exponent e
pilot_term_negative      in   1     B(i) Q(s) = -1 for the pilot in stage 6
sum_stage_valid          in   1     comb's stage_valid[6]
sum_stage_pilot          in   1     comb's stage_pilot[6]
accumulate_count         in   3     pilot index i in that cycle
power                    in   26    P, valid from power_ready
power_ready              in   1     comb's pulse, P and k valid
shift                    in   5     k
job_channel              in   2     sched's job channel
job_symbol               in   11    sched's symbol index s
event_frame_done         in   1     sched's pulse, one cycle after hdr's frame_done
frame_done_channel       in   2     hdr's channel of the frame that ended
request_sync             in   1     regs' synchronized request level
acknowledge              in   1     regs' acknowledge
request_write            in   1     regs' held write flag
request_address          in   8     regs' held address
link_quality_read        out  8     the addressed LINK_QUALITY byte in a core read access of
                                    0x14 to 0x17, else 0
=======================  ===  ====  =========================================================

The register unit ORs link_quality_read into bits 7:0 of the read word in its read access, so its
1.0 read path, which reads zero at these addresses, stays as it was.

Arithmetic
----------

The rules are exact integer rules. ``>>>`` and ``>>`` are arithmetic shifts (floor), and the names are
the combiner's (Combiner, Arithmetic).

Per pilot i = 0 to 7 of a symbol, both parts alike:

- v is the pilot's value ``combined <<< combined_exponent`` (34 bits), exactly comb's scaled value.
- t_i = v >>> 8 (26 bits), replaced by its one's complement ~t_i when B(i) Q(s) = -1. So
  t_i = floor(v / 256) for a positive pilot and -floor(v / 256) - 1 for a negative one.
- For i >= 1, d = t_i - t_(i-1), exact in 27 bits.
- The magnitude of a part x is x for x >= 0 and -x - 1 otherwise (26 bits).
- m = max + (min >> 2) + (min >> 3) of the two parts' magnitudes (27 bits).

Per symbol:

- N = sum of m over i = 1 to 7 (30 bits).
- lg(x) = 8 e + f for x > 0, with e = floor(log2 x) and f the three bits of x just below its leading
  one, taken as zero below bit 0. lg(0) = 0.
- L = lg(P) + 16 k - 2 lg(N), 11 bits signed. It lies between -478 and 584.

Per frame, on channel c:

- A PHR symbol (s = 0 to 2) adds L into the channel's sum, ``A = (s == 0 ? 0 : A) + L``, 13 bits
  signed. PSDU symbols get N and L too but leave A alone.
- At the frame's normal end, ``LINK_QUALITY[c] = clamp((A - OFFSET) >>> SCALE, 0, 255)``.

===========  =====  ==========================================================================
constant     value  reason
===========  =====  ==========================================================================
DROP         8      the truncation of t, far below the noise of a frame that decodes
OFFSET       400    LQI 0 near 2.5 dB, where MCS0 frames stop being detected
SCALE        0      one LQI step of about 1/8 dB, and 0xFF from about 34 dB
===========  =====  ==========================================================================

``lg(P) + 16 k`` is ``lg(|c|^2)`` within the truncation of c', and 2 lg(N) is lg(N^2), so L is eight
times the binary logarithm of ``|c|^2 / N^2`` within the 1/8 steps of lg. A therefore rises by about 8
for each dB of SNR (three symbols, eighths of a binary logarithm, 3.01 dB each). A clean frame at an
RMS of 2,048 has N of a few hundred and L near 300 a symbol, so it saturates.

Schedule
--------

Cycle 0 is comb_start, and the combiner's pilot i is in its stage 6 in cycle 8 + 2i (Combiner,
Schedule). The parts of a pilot stay there for two cycles, and the unit takes the real part in the
first and the imaginary part in the second, through one truncation and one subtractor.

The difference d and the sum N + m are each split over two cycles, so that no carry chain spans a
whole word. The low part is registered with its borrow or carry, and the high part takes it in the
next cycle. d is split at bit 11, and its low part is formed as the term is registered. N + m is
split at bit 12, and m >> 12 is registered beside the low part of N while larger still holds the
maximum. Neither split moves a step to a later cycle.

==============  ==================================================================================
cycle           step
==============  ==================================================================================
8 + 2i          real part of pilot i truncated, signed and registered, with the low 11 bits of its
                difference and their borrow
9 + 2i          imaginary part likewise, real difference registered
10 + 2i         imaginary difference registered, magnitude of the real one held
11 + 2i         the two magnitudes compared, max and min registered
12 + 2i         N cleared for i = 0. For i >= 1, the low 12 bits of N + m registered with their
                carry, and m >> 12 registered
13 + 2i         for i >= 1, the high 18 bits of N take m >> 12 and the carry
28              power_ready, N complete. Channel, s = 0 and s < 3 registered
29 to 58        N shifted left one bit a cycle until its bit 29 is set, then lg(N) registered
then            P loaded into the same register, its bit 25 at bit 29, and shifted until its
                leading one is there, then L registered
next            A of the channel written, for a PHR symbol
==============  ==================================================================================

N takes 30 - e_N cycles and P 26 - e_P, with e = floor(log2 x) (0 for x = 0), so A is written in
cycle 85 - e_N - e_P, by cycle 85 at the latest. P is at least 2^22 whenever k > 0. In lqi_04, for
example, N = 291,145 and P = 5,786,010 put the write in cycle 45. The step registers the job's channel
and symbol at power_ready, and the next job's first pilot returns it to idle.

LINK_QUALITY[c] loads at the core clock edge that ends the cycle of event_frame_done, the same edge
that sets EVENT.frame_done, with c = frame_done_channel. A read whose core access falls in that cycle
returns the old value, since the read word is registered at that edge from the register's old
value. A frame's PHR symbols end long before its last PSDU job, so A is complete when the frame
ends, and no PHR symbol of the same channel is being added in that cycle.

Clocks and reset
----------------

================  ====================  ===================================================
registers         clock                 why the gate is open whenever they load
================  ====================  ===================================================
pilot terms,      pilot_clock           ``u_comb.datapath_gate`` is open from comb_start to
differences,                            comb_done (cycle 242). A symbol's work runs from
magnitudes, N,                          cycle 8 to cycle 85 of the job at the latest
their carries,
step, L, A
LINK_QUALITY0..3  register_clock        ``u_regs.counter_gate`` is open in every cycle with
                                        event_frame_done high, one of its enable terms
================  ====================  ===================================================

Only LINK_QUALITY0..3 have a reset: rst_n clears them to 0, asynchronously. afe_rst_n and host_rst_n
leave them alone. The other registers need none. N is cleared by each symbol's first pilot, the step
returns to idle there, and every frame starts its sum again at s = 0. A step that a reset stops runs
on for at most the 8 cycles before the next job's first pilot. The next comb job after rst_n is
then the first PHR symbol of some channel, so a sum that the step writes belongs to a channel whose
next PHR symbol restarts it.

Special cases
-------------

- A frame that is aborted (an invalid PHR, a disable, a sample gap, a ring overrun or an output
  stall) sets no event_frame_done and leaves its channel's LINK_QUALITY unchanged.
- A frame whose PSDU decodes with wrong bits still ends normally and gets its LQI.
- The noise term holds the channel's change between neighbouring pilots. A frequency-selective channel
  therefore reads lower than a flat one at the same SNR. fade_mcs1 reads 0x02 at 8 dB, and the same
  frame and noise over a flat channel read 0x30.
- At an input RMS of 4,096 the first PHR symbol of a short frame can clip at the bus, and the estimate
  update carries that error into the next two symbols. A clean frame then reads 0xB9 instead of 0xFF
  (sat_mcs0), and in the sweep the mean LQI at that level reaches only 168 (0xA8) at 40 dB.

Sweep
-----

``model/lqi_sweep.py`` runs the reference model's receiver over 0 to 40 dB of SNR in 1 dB steps and
16 CFO points over one turn of the acquisition's lag-16 correlation angle (-39.06 to +39.06 kHz of the
+-41.67 kHz that it can tell apart), with 8 seeds of MCS0 and of MCS3 frames a point, flat channels
at an RMS of 2,048, and smaller grids at RMS 512 and 4,096. It writes its table (LQI sweep) and takes
192 s with 3 workers. The figures below are from commit 8f9c935.

=============================================  ================================
figure                                         value
=============================================  ================================
weakest SNR at which every MCS0 frame decodes  5 dB (71% of them at 3 dB)
LQI of MCS0 frames at 5 dB                     0 to 60, mean 27.0
MCS3 frames at 40 dB                           128 of 128 decoded, all 0xFF
every frame at 0xFF from                       37 dB (the mean from about 34 dB)
distinct LQI values from 5 to 40 dB            255
mean LQI monotonic in SNR                      at 16 of 16 CFO points, from 5 dB up
spread of the mean A across CFO at 10, 30 dB   7.3 and 6.5, standard errors 1.7 and 1.6
                                               (48 seeds a point)
standard deviation of A over seeds             about 10 (1.3 dB)
=============================================  ================================

The spread across CFO is that of the seeds, so the LQI orders frames by SNR and not by CFO. RMS 512
gives the same means as RMS 2,048 within 1.2 steps.

Verification
------------

``tests/unit/lqi_tb.sv`` stands in for the combiner, the scheduler, the header unit and the register
unit's access. It runs 6,000 jobs on four channels with the combiner's pilot timing, frames that end
normally or are aborted, pilot values from a common value with a spread up to unrelated values of any
size, random host accesses and 54 resets at random times, some of them in a step. It computes N, L,
A and LINK_QUALITY from the rules above and checks them, and link_quality_read in every cycle, reads in
the cycle of an update and in the first cycle after a reset among them. It is built and run from
the repository root::

    verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style \
      --timescale 1ns/1ps --top-module lqi_tb -o lqi_tb --Mdir build/unit/lqi \
      rtl/geode_lqi.sv tests/unit/lqi_tb.sv
    build/unit/lqi/lqi_tb

The bench sets no time unit of its own, so the option ``--timescale 1ns/1ps`` is needed. Without it
a reset races a clock edge, and the same build reported 3 errors, each a sum reported missing just
after a reset.

At commit b5f6dba it checked 6,044 N, 6,036 L, 3,868 sums and 1,025 updates (232 clamped at 0xFF, 530
at 0, 1,194 symbols with N = 0), and 339,811 reads, 50 of them in the cycle of their update and 10 in
the first cycle after a reset. Of its 54 resets, 9 came during a step, and the latest sum was written
in cycle 85 of a job. It printed UNIT PASS, and the run took 2.4 s.

``make datapath`` runs every test case through the whole block and compares N in the cycle of
power_ready and L of every symbol job, each LINK_QUALITY update and a host read of the channel's
LINK_QUALITY after the case with the reference model (Reference model, Comparison with the RTL). At
commit ab9903f all 25 cases are equal: 149 N, 149 L, 24 updates and 25 reads. The test cases lqi_04 to
lqi_38 cover 4 to 38 dB at CFOs across the turn, every MCS once at least, and read 0x0A to 0xFF.
