Derotator
=========

The derotator (``geode_derot``) keeps a numerically controlled oscillator for each channel and
rotates both branches of the FFT's window samples by its phase. It has three parts: the channel
registers with the phase computation at the start of a job, the loop update from the combiner, and
the rotation stream, in which one angle pipeline steers a CORDIC pipeline for each branch
(``geode_derot_cordic``). A sample enters the stream every cycle, and the stream never stalls.

The rotation leaves the CORDIC's gain in the samples at K/2 instead of dividing it out. The FFT
takes it back in its first twiddle multiplication (see the FFT note), which saves four constant
multipliers here.

Ports
-----

===================  ===  ====  =============================================================
port                 dir  bits  use
===================  ===  ====  =============================================================
detect_valid         in   1     pulse, a channel's detection
detect_channel       in   2
detect_ltf_start     in   24    T, the first LTF sample
detect_increment     in   21    coarse increment, two's complement
job_start            in   1     pulse, start of a job's phase computation
job_channel          in   2     held for the whole job
job_window           in   24    W, held for the whole job
phase_ready          out  1     pulse, phase_W is in use for the rotation stream
rotate_valid_in      in   1     a sample offset is presented
rotate_offset        in   7     n, the sample's place in the window
rotate_data_in       in   64    the ring word of that sample, two cycles after its offset
rotate_valid_out     out  1     18 cycles after rotate_valid_in
rotate_data_out      out  64    {b1_q, b1_i, b0_q, b0_i}, with rotate_valid_out
track_valid          in   1     pulse, a loop update
track_channel        in   2
track_phase          in   24    phi, two's complement
integral_shift       in   4     register LOOP_CONFIG
proportional_shift   in   4     register LOOP_CONFIG
===================  ===  ====  =============================================================

rotate_data_in follows its offset by two cycles, because the FFT passes the ring data on from its
input register as it arrives, two cycles after the grant that produced the offset.

Channel registers and job phase
-------------------------------

Each channel has ``phase_ref`` (24 bits, 2^24 to the turn), ``index_ref`` (24 bits) and
``increment`` (21 bits, signed). A detection sets them to 0, T and the coarse increment.

At job_start the unit latches the channel, W and the channel's increment, and computes

- ``span = (W - index_ref) mod 2^24``,
- ``product = increment span mod 2^24``, by shift and add, two bits of span a cycle from the least
  significant end, until the rest of span is zero,
- ``phase_W = (phase_ref + product) mod 2^24``.

In the cycle in which the rest of span is zero, phase_W is written to the rotation register and
the reference moves to (phase_W, W). phase_ready follows one cycle later. With job_start in cycle
0, phase_ready is high in cycle 2 + ceil(b/2) for a span of b bits.

============================  =========  ====================
span                          bits       phase_ready in cycle
============================  =========  ====================
160 and 184 (every job)       8          6
2^18                          19         12
2^24 - 1                      24         14
============================  =========  ====================

The rotation of the job uses the increment that the channel had at job_start, even if a loop
update changes the channel's increment before the job ends.

Loop update
-----------

track_valid registers phi, its channel and the two shifted values. One cycle later the update is
applied:

- ``increment = saturate21(increment + ((-phi) >>> integral_shift))``, saturated to -2^20 to 2^20 - 1,
- ``phase_ref = (phase_ref + ((-phi) >>> proportional_shift)) mod 2^24``.

A positive phi means the symbol is ahead, so the unit subtracts it, negating before the shift as the
reference model does.

When requests meet on one channel in one cycle (the cycle in which an update is applied, for a
loop update), the outcome is:

==================================  ================================================================
requests                            outcome
==================================  ================================================================
detection and loop update           the detection wins, the update is dropped
detection and job write-back        the detection wins, the job still ends with phase_ready
detection during a job's multiply   the job's write-back is cancelled, phase_W is still delivered
loop update and job write-back      the reference gets phase_W plus the update, the job gets phase_W
loop update and job_start           the job takes the old increment and, at its write-back, the
                                    updated phase_ref
==================================  ================================================================

In normal operation none of them occur: a channel's update comes after its job's FFT, long before
its next job_start.

Rotation
--------

The angle of window sample n is ``theta = (phase_W + increment_job n) mod 2^24``. For a 16-bit
sample (i, q) of one branch the unit computes, exactly:

1. Quarter ``k = (theta[23:22] + theta[21]) mod 4`` and residual ``r = theta[21:0]`` read as a
   22-bit signed number (-2^21 to 2^21 - 1). Together they round theta to the nearest quarter turn.
2. Rotation by k quarter turns: (x, y) = (i, q), (-q, i), (-i, -q) or (q, -i) for k = 0 to 3, each
   shifted left by two guard bits into 20 bits.
3. Fourteen iterations, i = 0 to 13. If r >= 0: ``x' = x - (y >>> i)``, ``y' = y + (x >>> i)``,
   ``r' = r - a_i``. Otherwise ``x' = x + (y >>> i)``, ``y' = y - (x >>> i)``, ``r' = r + a_i``.
   Both new values use the old x and y. ``a_i = round(atan(2^-i) 2^24 / (2 pi))``, so a_0 is
   2,097,152 and a_13 is 326.
4. Output ``saturate16((x + 4) >>> 3)`` and the same for y.

Step 4 takes off the two guard bits and one more, so the output is (K/2) r exp(j 2 pi theta / 2^24)
with K = prod(sqrt(1 + 2^-2i), i = 0..13) = 1.6467602540 and K/2 = 0.82338. It stays inside 16 bits
for a sample magnitude up to 39,795, and clips beyond. The residual after fourteen iterations is at
most a_13, so the angle error is at most 1.2e-4 rad.

Pipeline
--------

With rotate_valid_in in cycle 0:

=======  ============================================================================
cycle    register
=======  ============================================================================
0        job_phase + increment offset[3:0] and increment offset[6:4] 16, both mod 2^24
1        theta
2        quarter-turned sample (rotate_data_in arrives here) and residual r
3 to 16  iterations 0 to 13, one a stage; the residual of each stage sets its direction
17       rounded and saturated output
18       rotate_valid_out and rotate_data_out
=======  ============================================================================

The residual register of stage i is only as wide as its range needs, from the bound
``abs(r(i+1)) <= max(abs(r(i)) - a_i, a_i)``: 23 bits for stage 0, down to 11 bits for stage 13.

The channel registers, the phase computation and the loop registers run on one gated clock,
enabled by detect_valid, track_valid, the pending update, job_start and the running computation.
The rotation stream runs on a second, enabled by rotate_valid_in and the valid bits of the
pipeline. phase_ready, the valid bits and the job control are on the free clock with reset.

Verification
------------

``tests/unit/derot_tb.sv`` runs detections on all four channels and a frame of jobs on one with
loop updates between them, a saturating update with both shifts at zero, a span that wraps modulo
2^24, spans of 2^18 and 2^24 - 1, and the meetings of the table above. For every job it sends 128
samples at random offsets with random gaps, and it checks each output part against the ideal
(K/2) r exp(j 2 pi theta / 2^24), clipped to 16 bits, within 2 LSB plus 1.4e-4 of the ideal
magnitude. It also checks the latency of rotate_valid_out and that phase_ready comes within 16
cycles.

The bench runs from the repository root::

    verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
      --top-module derot_tb -o derot_tb \
      $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
      $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
      rtl/geode_clock_gate.sv rtl/geode_derot.sv rtl/geode_derot_cordic.sv tests/unit/derot_tb.sv
    obj_dir/derot_tb

================================================  =============================================
result                                            figure
================================================  =============================================
rotated parts checked                             5,632 (nominal, RMS 4,096 and full-scale input)
largest error                                     4.94 LSB (full-scale input)
phase_ready after job_start                       6 cycles (spans 160 and 184), 12 and 14
                                                  cycles (spans 2^18 and 2^24 - 1)
result                                            UNIT PASS
================================================  =============================================

A bit-exact Python rendering of this arithmetic, run outside the repository, gave an RMS error
magnitude of 0.55 LSB against the ideal at the nominal level and 1.6 LSB at full scale (200,000
samples each). The reference model now implements the same rules, and in the whole block every
tone value that the FFT gives from the derotated samples equals the model's, impulses that drive the
output into its negative limit included (Reference model, Comparison with the RTL).
