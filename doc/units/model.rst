Reference model
===============

The reference model in ``model/`` is the bit-exact description of the receiver's arithmetic. It
has five parts, all in Python 3 with NumPy:

- ``phy.py`` builds frames as the specification's Waveform section defines them (IEEE Std
  802.15.4g-2012, clause 18.2, option 1, with the specification's fixed sequences), passes them
  through a two-branch channel and quantizes them at the bus.
- ``receiver.py`` is a fixed-point receiver with the RTL's widths. It processes one channel's
  stream job by job, in the order of the specification's job sequence.
- ``make_cases.py`` writes the test cases in ``tests/cases``, decodes each one from the written
  samples and stores the decoded bytes as the expected result. ``make_vectors.py`` writes
  reference vectors for single units under ``build/model/vectors``, with a ``README.txt`` that
  gives their format.
- ``compare_datapath.py`` compares a trace of the RTL with the model, job by job (see
  Comparison with the RTL below).
- ``lqi_sweep.py`` runs the receiver over SNR, a full turn of CFO and the input level, and writes
  the table from which the LQI's OFFSET and SCALE were chosen (Link quality, Sweep). It uses 3
  worker processes of one thread each and takes about 3 minutes.

``make cases`` runs ``python3 model/make_cases.py``. It takes about two seconds, and it fails
when a case does not give its expected outcome or its range of wrong bits, or has no LQI.

Transmitter and channel
-----------------------

The transmitter follows the Waveform section. We chose the following where the section leaves a
detail open. None of them changes what the receiver has to do.

- The PSDU scrambler is stepped once for each data bit and each pad bit, and it is not stepped
  over the six tail bits.
- The STF is scaled by sqrt(104/12), so that its mean power equals that of a symbol with 104
  unit tones.
- A channel is one tap list for each branch, then a common carrier offset, then white Gaussian
  noise. The noiseless frame is scaled to the requested per-component RMS over both branches.
  The SNR is per branch over the full sample rate, from that RMS.
- A case may add a second noise source over the PSDU symbols alone, and impulses at given PSDU
  samples on both branches. The preamble and the PHR then see only the first noise, so that
  acquisition and the header work while the payload is decoded near its threshold. Without this,
  acquisition fails first: below about 3 dB the plateau breaks up and T is hundreds of samples
  early, while the PSDU of every MCS still decodes without error at 4 dB.
- Bus values are rounded to the nearest integer and saturated to -32768 to 32767.

Fixed-point conventions
-----------------------

- ``>>>`` is an arithmetic shift, which rounds toward minus infinity.
- "Round by n bits" means ``(v + 2^(n-1)) >>> n``, so halves round up.
- "Saturate to n bits" clips to -2^(n-1) to 2^(n-1) - 1. Soft values clip to -127 to 127.
- Phase words are 24 bits unsigned. A phase used as a signed value (angle, phi) is its 24-bit
  two's complement.

CORDIC
------

The CORDICs use the table ``atan_i = round(atan(2^-i) 2^24 / (2 pi))``, so ``atan_0`` is
2,097,152.

Vectoring (angle of x + jy) in the acquisition:

1. The angle of 0 + j0 is 0.
2. If x < 0, negate x and y and start from z = 2^23. Otherwise start from z = 0.
3. Shift x and y left by 4 guard bits.
4. For i = 0 to 15: if y >= 0, then x += y >>> i, y -= x >>> i (both from the old values), z += atan_i.
   Otherwise x -= y >>> i, y += x >>> i, z -= atan_i.
5. The angle is z modulo 2^24.

The combiner's vectoring is the same with 8 guard bits on the normalized pilot sum, and the
derotator's rotation has fourteen iterations and keeps the gain K/2 in its output. Both are given
exactly in their unit notes (Combiner, Arithmetic, and Derotator, Rotation), and the model follows
those rules.

Units
-----

Acquisition
~~~~~~~~~~~

- Reduced samples are each part rounded by 6 bits and clipped to -511 to 511.
- The model searches from the first sample of the stream. Each recursion term that would use a
  sample from before the start of the search is left out, so that P and R are exact window sums
  from the first update on. The plateau test runs from the 32nd sample. Note that clearing P and R
  and then updating with the ring's older contents (unknown after reset) would leave a constant
  offset in both, so the RTL must mask those terms in the same way.
- The sample at which the condition has held for the 64th time in a row arms the channel. The
  latch test starts at the next sample.
- The latched P register is cleared when the search starts. A fall without any latch reports an
  increment of 0.
- ``increment = (-angle(P) + 8) >>> 4``, with angle(P) signed.
- The model's default configuration differs from the specification in two rules (see the
  findings below). P is summed into the latch register at every armed sample that passes the
  latch test, instead of overwriting it, and T is n_f - 2. The sum needs 36 bits a part for the
  full input range. ``receiver.Config.specification()`` gives the rules as the specification
  states them.

Derotator
~~~~~~~~~

- ``phase_W = (phase_ref + increment ((W - index_ref) mod 2^24)) mod 2^24``. The phase of window
  sample n is ``(phase_W + increment n) mod 2^24``.
- After each PHR or PSDU job the loop takes out the phase error: ``increment += (-phi) >>>
  integral_shift``, saturated to 21 bits, and ``phase_ref += (-phi) >>> proportional_shift``, modulo
  2^24. The model's default integral_shift is 8 (see the findings).

FFT
~~~

The model follows the FFT note (FFT, Arithmetic). It applies the twiddles of a pass as the next
pass reads its input, from the two quarter-wave tables, with 2/K in pass 2, and rounds each
butterfly output as ``saturate16((S + 2) >>> 2)`` from inputs of 2 d in pass 1 and
``(v w + 2^12) >>> 13`` in passes 2 to 4. Position 32 m1 + 8 m2 + 2 m3 + m4 then holds bin
m1 + 4 m2 + 16 m3 + 64 m4. The tables are computed in the model and equal the RTL's constants.

Channel estimator
~~~~~~~~~~~~~~~~~

- LTF estimate ``H = L(a) Y`` with the negation of -32768 saturated.
- For QPSK data tones each part of ``Y conj(sign(X))`` is multiplied by 181 and rounded by 8 bits.
  Pilots and BPSK tones use ``Y X`` exactly.
- ``H + ((E - H) >>> update_shift)`` is saturated to 16 bits.
- For the last PSDU symbol, the re-encoder takes the decisions of the pad steps after the tail as
  zeros.

Combiner
~~~~~~~~

The model follows the combiner note (Combiner, Arithmetic): 13-bit tone mantissas with one
exponent for H and one for Y, the pilot sum c, the shift k to 13 bits, ``r = floor(2^37 / P)``
with its limit of 32,767, the weight magnitudes ``floor(3 |c'| r / 2^13)``, z' saturated to 15
bits, the soft values rounded at bit 18, and phi from the vectoring CORDIC on c'.

Link quality
~~~~~~~~~~~~

The model follows the link quality note (Link quality, Arithmetic). The combiner keeps each
pilot's v, its sign and P for it. Every symbol job gets its N and L, so that the comparison can
check them for PSDU symbols too, and A is the sum over symbols 0 to 2. The frame's LQI is formed
once the PHR is decoded, also for a header error, where the block leaves LINK_QUALITY unchanged.
The test cases write it as the last line of the expect file either way.

Demapper, deinterleaver and decoder
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- A sum of exactly zero gives hard decision 0 and confidence 0.
- The state is e[5:0] with e[0] the newest bit. The two predecessors of state n are n >> 1 and
  (n >> 1) | 32, and the survivor bit is the e[5] of the chosen one.
- The predecessor with e[5] = 1 wins when ``(m1 - m0) mod 256 >= 128``, where m0 and m1 are the
  two candidate metrics, so a tie goes to the predecessor with e[5] = 0.
- The best state is found by a scan from state 0 that replaces the current best only with a
  strictly better metric, so a tie goes to the lower state.
- The decision of step k is bit 0 of the traced state at step k. ``symbol_start_state`` is the
  traced state at the step before the symbol, and 0 for the first symbol of the PHR and of the PSDU.
- Over all cases the spread of the path metrics stays at or below 82, inside the 128 that the
  modulo compare needs.

Results
-------

Every case gives its expected outcome with the default configuration (``make cases`` at commit
958caaf, the rows of the first 15 cases unchanged since commit f730f7c). Timing error is T minus the
true first LTF sample, and the CFO errors are those of the coarse estimate and of the increment after
the last job. The near-threshold cases decode with wrong bits, which the bench requires exactly as
the model gives them.

==========  ==========  ===========  ===============  ===============  ====
case        bit errors  timing       coarse CFO (Hz)  tracked (Hz)     LQI
==========  ==========  ===========  ===============  ===============  ====
mcs0_pad2   34 of 88    0            0.9              -690.2           0xB1
mcs1_basic  0           -1           -13.9            -0.9             0x91
mcs2_basic  0           0            -4.4             -34.5            0xA6
mcs3_pad2   0           0            3.7              -1.7             0x99
mcs3_long   0           0            0.4              -21.7            0xA8
sat_mcs0    0           0            0.6              0.2              0xB9
sat_mcs1    0           0            0.6              0.1              0xFF
sat_mcs2    0           0            0.6              0.3              0xFF
sat_mcs3    0           0            0.6              0.3              0xFF
bad_hcs     header      0            1.0              .                0x9E
fade_mcs1   7 of 80     3            -24.8            -40.6            0x02
ch0         50 of 320   0            5.7              97.5             0x94
ch1         12 of 176   -1           -2.1             -113.3           0xA8
ch2         21 of 160   0            -3.2             -226.8           0x9C
ch3         9 of 248    -1           2.2              -47.5            0x9D
edge_mcs2   0           -1           -6.8             -136.6           0x86
lqi_04      0           -1           386.1            14.5             0x0A
lqi_08      0           0            2.7              69.6             0x34
lqi_12      0           -1           -27.9            -126.8           0x67
lqi_16      0           0            0.4              -5.2             0x66
lqi_20      0           0            -4.7             -17.5            0x91
lqi_24      0           0            0.6              -17.0            0xC4
lqi_28      0           0            -2.6             -3.7             0xDA
lqi_32      0           0            -0.6             -1.4             0xF8
lqi_38      0           -1           0.3              -1.5             0xFF
==========  ==========  ===========  ===============  ===============  ====

The LQI of bad_hcs is the model's, and the block does not load it. lqi_04 at 4 dB and -36 kHz has the
largest coarse CFO error, which the loop takes out.

Comparison with the RTL
-----------------------

``make datapath`` builds ``tests/unit/datapath_tb.sv``, which runs the whole block in func_hi with
one case on channel 0, and writes a trace of its internal unit interfaces, sampled on the falling
core clock edge: the job starts, every tone read of the FFT, every soft value of the combiner, every
phase phi, every chest_ram write, every released bit and the frames at the MAC. For the link quality
unit it writes N in the cycle of power_ready, L in the cycle of the step that adds it, LINK_QUALITY of
the frame's channel after each event_frame_done, and the word that a host read of the channel's
LINK_QUALITY returns after the case.
``compare_datapath.py`` then runs the model on the same case and compares each list in order.

On the 15 cases of commit f730f7c the two are equal in all of them: 119 jobs, 23,192 tone values,
9,984 soft values, 104 phases, 12,376 estimate words, 2,912 released bits and 14 frames. The model
as it was before its derotator, FFT and combiner followed the unit notes differed from the first
tone value on. With edge_mcs2 added, the 16 cases of commit da7f8a7 are equal as well: 125 jobs,
24,336 tone values, 10,464 soft values, 109 phases, 13,000 estimate words, 3,042 released bits and
15 frames.

The estimate writes are the direct check of the decision-directed update: every word that an update
writes is compared with the model's, and the model's update takes its references from the model's
own decoder, re-encoder and mapping. ``make datapath-selftest`` shows that the comparison fails on
bad input. It changes one value in each list of every trace, and it runs the model with two broken
updates, one with a shift one bit too large and one that takes the previous symbol's references.
Every changed value is found, and both broken updates give different estimates in all 15 cases,
and in all 16 at commit da7f8a7.

With the nine lqi cases and the link quality unit, the 25 cases of commit ab9903f are equal: 174
jobs, 33,592 tone values, 14,304 soft values, 149 phases, 18,096 estimate words, 3,684 released bits,
24 frames, 149 N, 149 L, 24 LINK_QUALITY updates and 25 register reads. On the 1.0 RTL, before the
unit was merged, the first seven lists were already equal on all 25 cases (commit 958caaf). The self
test also changes one N, one L, one update and one read in every trace, and runs the model with an
OFFSET one step too large and a DROP one bit too large. Every changed value is found. The offset
changes the LQI of 20 cases, all but the four that read 0xFF and bad_hcs, and the drop changes N in
all 25.

Findings on the specification
-----------------------------

We checked the specification's constants with the model, before its derotator, FFT and combiner
followed the unit notes. Four of them do not work as written.

=========================  =====================================  ======================================
rule                       figure                                 model's default
=========================  =====================================  ======================================
loop sign                  ``+= phi`` doubles the phase error     subtract phi
                           each symbol, every case fails
integral_shift 6           with the sign fixed, phi grows 2.2x    8 (7 also works)
                           a symbol (0.4, -2.1, 6.2, -14.6,
                           35.4, -84.2 degrees on mcs3_long)
P latch (last sample)      coarse CFO error 829 Hz RMS, 4 kHz     sum of P, 7 Hz RMS, 22 Hz max
                           max at 20 dB (300 frames)              at 20 dB
acq_fall_offset 8          T is 4 to 7 samples early at 20 dB     2, which gives -1 to +2
=========================  =====================================  ======================================

- The fall comes 1 to 4 samples after the first LTF sample (mean 2.0 at 20 dB, 1.4 at 5 dB, in 300
  frames each), not 8, because the STF's power is not even across its 16-sample period.
- The last latch is taken at the first LTF samples, where P already holds terms of the LTF. The sum
  over the plateau averages those out. In 300 frames at 10 dB the error is 1,029 Hz RMS with the
  last latch and 34 Hz with the sum.
- A linear model of the loop with the sign fixed gives eigenvalues -2.2 and 0.2 for shifts 6 and
  1, and a pair of magnitude 0.5 for 8 and 1, which matches the traces.
- The combiner scale does not depend on the input amplitude, so a clean frame gives confidence 6
  for BPSK (24 >> 2) and 4 for QPSK (17 >> 2) at any RMS, and no clean frame saturates the soft
  bits. The sat cases therefore test the top of the input range. In noise and fading the
  confidences spread over the whole range. At 4 dB, 3 of 30 MCS1 and MCS3 frames failed with a
  scale of 128, 192 or 288 alike, so 192 can stay.
- Without the standard's phase rotation of repeated copies, the first PHR symbol of an MCS0 frame
  with a short length reaches 13 times the per-component RMS (its coded bits are nearly all zero).
  At an RMS of 4,096 two of its samples clip at the bus in sat_mcs0, which still decodes.
