Geode-RXBB specification
========================

Geode-RXBB is the receive baseband of a smart-meter collector chip. It is an IEEE 802.15.4g MR-OFDM
option-1 receiver that listens on four channels at once through two antennas at a 120 MHz core clock,
and on two channels at 60 MHz when the mesh is quiet. It is one flat block, ``geode_rxbb``, in IHP
SG13G2, with ten single-port SRAMs and about 74,000 standard cells.

This document is the specification. The ports, registers and resets as seen from outside are in the
interface notes (Geode-RXBB interface, all sections). Unit sections that give the exact fixed-point
arithmetic of one unit follow at the end.

Waveform
--------

We follow IEEE Std 802.15.4g-2012, clause 18.2 (MR-OFDM PHY), option 1. The receiver handles MCS0 to
MCS3. Where the standard's tables would have to be typed in (preamble tone values, pilot sequence,
scrambler seeds, the phase rotation of repeated copies), this block and its reference model use the
rules below instead. They have the same structure, so a change to the standard's tables touches
only the package ``geode_phy_pkg`` and the model.

Numerology.

- Sample rate 4/3 MS/s per channel, 128-point FFT, 32-sample cyclic prefix, 160 samples a symbol.
- Active tones t = -52 to 52 without 0, 104 in all. The active index a = 0 to 103 counts them in
  ascending order of t. A tone sits in FFT bin t mod 128.
- Pilots at t = -49, -35, -21, -7, 7, 21, 35, 49 (pilot index i = 0 to 7 in that order).
  The other 96 tones carry data, counted by the data index d = 0 to 95 in ascending order of t.

PN9 sequence. One PN9 generator defines every fixed sequence. Its state s[8:0] starts at 9'h1FF.
Each step outputs p = s[8], then shifts ``s = {s[7:0], s[8] ^ s[4]}`` (polynomial x^9 + x^5 + 1).
p_k is the k-th output bit (k = 0, 1, ...), and the sequence repeats every 511 bits.

Frame.

=========  ===============================  ===========================================
field      samples                          content
=========  ===============================  ===========================================
STF        640                              40 periods of 16 samples
LTF        320                              64-sample prefix and two 128-sample copies
PHR        3 x 160                          36 bits at MCS0
PSDU       N_sym x 160                      8L data bits, 6 tail bits, pad bits
=========  ===============================  ===========================================

- STF. Tones t = -48, -40, ..., -8, 8, ..., 48 (12 tones, ascending) carry (1 + j)/sqrt(2) times
  1 - 2 p_k, k = 0 to 11. All other tones are zero, so the time signal repeats every 16 samples.
  The STF is scaled to the same mean power as the data symbols.
- LTF. Active tone a carries L(a) = 1 - 2 p_(12+a). The 320 samples are the last 64 samples of the
  128-sample period followed by two full periods.
- OFDM symbols. Each PHR and PSDU symbol is the 128-point inverse FFT of its tones, preceded by its
  last 32 samples. Symbol s counts from s = 0 at the first PHR symbol.
- Pilots. Pilot i of symbol s carries the real value B(i) Q(s), where B(i) = 1 - 2 p_(116+i) and
  Q(s) = 1 - 2 p_(s mod 511).

PHR. Its 36 bits, b0 first: rate (MCS number, 5 bits, MSB first), one reserved zero, frame length L in
bytes (11 bits, MSB first), one reserved zero, scrambler seed index (2 bits, MSB first), two reserved
zeros, HCS (8 bits, MSB first), six zero tail bits. The HCS is the CRC-8 with polynomial
x^8 + x^2 + x + 1 and initial value zero over b0 to b21, without a final inversion. The PHR is not
scrambled and always goes at MCS0. A PHR is valid when its HCS matches, its rate is 0 to 3 and
1 <= L <= 2047.

PSDU. The L bytes go least significant bit first. They are scrambled by XOR with a PN9 generator
of the same polynomial, started at the seed that the PHR names (index 0 to 3: 9'h1FF, 9'h0F0,
9'h17F, 9'h0AA) and stepped once a bit, output bit s[8]. Six zero tail bits follow without scrambling.
Pad bits, zeros scrambled like data, fill the last symbol. The coder restarts from state zero at the
first PSDU bit.

Coding and mapping.

=====  =========  ==========  =====  ======  ======  ======
MCS    mapping    repetition  J      N_cbps  N_dbps  bytes
=====  =========  ==========  =====  ======  ======  ======
0      BPSK       4           24     24      12      1.5
1      BPSK       2           48     48      24      3
2      QPSK       2           48     96      48      6
3      QPSK       1           96     192     96      12
=====  =========  ==========  =====  ======  ======  ======

- Convolutional code K = 7, rate 1/2, generators 133 and 171 (octal). With the coder state e[5:0]
  holding the last six input bits (e[0] the newest) and b the new bit, the outputs are
  ``A = b ^ e[1] ^ e[2] ^ e[4] ^ e[5]`` and ``B = b ^ e[0] ^ e[1] ^ e[2] ^ e[5]``, sent A first,
  and the next state is ``{e[4:0], b}``.
- Interleaver. Within one symbol, coded bit c_k (k = 0 to N_cbps - 1) goes to position
  i(k) = (N_cbps / 12) (k mod 12) + floor(k / 12).
- Mapping. Logical symbol j = 0 to J - 1 takes interleaved bit v_j (BPSK, value 1 - 2 v_j) or the
  pair v_2j, v_2j+1 (QPSK, value ((1 - 2 v_2j) + j (1 - 2 v_2j+1)) / sqrt(2)).
- Repetition. Data tone d carries logical symbol d mod J, so copy m of symbol j sits at d = j + m J.
- N_sym = ceil((8 L + 6) / N_dbps).

Data path
---------

Samples arrive on the channelizer bus, cross into the core clock in the input FIFO and are written
into their channel's ring. The acquisition engine watches every channel that is searching. Once a
channel has symbol timing, each OFDM symbol (and the LTF) becomes one job. Jobs run one at a time
through the FFT, the combiner and the decoder, in the order in which their windows complete.

A job of channel c processes the window of 128 samples that starts at sample index W:

- LTF job: W = T + 184, where T is the estimated index of the first LTF sample.
- Symbol job s (PHR and PSDU): W = T + 344 + 160 s.

Both windows start 8 samples ahead of the ideal position, inside the cyclic prefix, so that a timing
error of a few samples costs no interference. The channel estimate carries the same shift, so the
combiner sees no phase slope from it.

Sample indices count the samples written into a channel's ring since reset, modulo 2^24. Every
comparison of two indices uses their difference modulo 2^24. Sample n of a channel lives at ring
address n mod 512.

Job sequence.

1. FFT. The FFT reads the window from the ring, derotates both branches with the channel's NCO and
   transforms both branches together (1,024 cycles).
2. LTF job only: the channel estimator writes H_b(a) = Y_b(a) L(a) for both branches into chest_ram.
   The job ends there.
3. Combiner. A pilot pass over the 8 pilots gives the common phase and the scale of the symbol.
   Then the 96 data tones are combined and sent to the demapper in despreading order. Beside the
   pilot pass, the link quality unit measures the symbol's pilot noise and signal, and sums them
   over the PHR symbols of the frame.
4. Demapper and deinterleaver. Copies are summed, quantized to 4-bit soft bits and written into
   deint_ram. The decoder reads them back in coded order.
5. Viterbi decoder. Metric restore, one trellis step per coded-bit pair, metric save, traceback.
   Decided bits go to the header unit (released bits) and to the re-encoder (all bits of the symbol).
6. Re-encoder and estimate update. The decisions are re-encoded, interleaved and mapped again,
   and the channel estimator updates H for all 104 tones of both branches.

The next job's FFT starts only after the update has read its last tone value. No pass of the FFT runs
while the combiner or the update reads the banks. This is a fixed rule of the scheduler.

Units
-----

=================  ===========  ===========================================================
unit               module       memory
=================  ===========  ===========================================================
input FIFO         afe_fifo     flops, 8 words of 66 bits
ring controller    ring_ctrl    ring0 to ring3, 512x64
acquisition        acq          reads the rings
derotator          derot        none
FFT                fft          fft_bank0, fft_bank1, 256x32
channel estimator  chest        chest_ram, 512x64
combiner           comb         none
link quality       lqi          flops, 4 sums and 4 registers
demapper           demap        none
deinterleaver      deint        deint_ram, 256x32
Viterbi decoder    vit          surv_ram 256x64, pm_ram 64x64
header             hdr          none
re-encoder         reenc        none
output             mac_out      flops, 32 entries
scheduler          sched        none
registers          regs         flops
=================  ===========  ===========================================================

Every module is named ``geode_<unit>``. The unit interfaces below are the contract between units.
All unit signals are in the core clock unless stated. "Pulse" means high for exactly one core cycle.

Number formats
~~~~~~~~~~~~~~

- Sample and tone values are complex with 16-bit two's complement parts. A ring word is
  {b1_q, b1_i, b0_q, b0_i} from bit 63 down, as on afe_data. A bank word is {q, i}.
- A chest_ram word is {h1_q, h1_i, h0_q, h0_i}, 16 bits each, at address 128 c + a.
- Phase is a 24-bit unsigned word with 2^24 equal to one turn. A phase increment per sample is a
  21-bit two's complement number in the same units.
- A soft bit is 4 bits: bit 3 is the hard decision (1 when the value is negative), bits 2:0 the
  confidence 0 to 7.

Input FIFO (geode_afe_fifo)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Eight words of 66 bits ({afe_chan, afe_data}) in flops, written in afe_clk and read in the core clock,
with Gray-coded pointers through two-flop synchronizers. Each cycle with afe_valid high writes a word;
a word that finds the FIFO full is dropped and counted. The read side pops at most one word a cycle
whenever it is not empty.

The FIFO is reset as one unit. rst_n and afe_rst_n are combined, and each side holds its reset while
either input is low, through a reset synchronizer of its own clock. The write side ignores afe_valid,
without counting an overflow, until its own reset is released and it has seen, through a
synchronizer, that the read side is released too.

=================  ===  ====  ===========================================================
signal             dir  bits  meaning
=================  ===  ====  ===========================================================
sample_valid       out  1     a word is popped this cycle
sample_channel     out  2     its channel
sample_data        out  64    its data
overflow_event     out  1     high in a cycle that reports drops
overflow_drops     out  17    the number of drops reported in this cycle
sample_gap         out  1     level, the read side is held in reset
=================  ===  ====  ===========================================================

Ring controller (geode_ring_ctrl)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ring controller writes every popped word into its channel's ring at address n mod 512, where n is
the channel's sample count, then increments the count. It keeps ``sample_count[c]`` (24 bits, the number
of samples written since reset, modulo 2^24). It forwards each written sample to the acquisition engine
in the same cycle as the write.

Each ring has two read ports, one for the acquisition engine and one for the FFT. In each cycle each ring
serves the writer first, then the acquisition engine, then the FFT. A request is granted in the cycle in
which it is presented (``*_read_grant`` is combinational), and its data appears two cycles later with
``*_read_valid``. A request that is not granted must be held.

====================  ===  ====  ==================================================
signal                dir  bits  meaning
====================  ===  ====  ==================================================
sample_count          out  4x24  per channel
new_sample_valid      out  1     a sample was written this cycle
new_sample_channel    out  2
new_sample_index      out  24    its index
new_sample_data       out  64
acq_read_request      in   1     acquisition read port
acq_read_channel      in   2
acq_read_address      in   9
acq_read_grant        out  1
acq_read_valid        out  1     two cycles after a grant
acq_read_data         out  64
fft_read_*            .    .     the same for the FFT port
====================  ===  ====  ==================================================

Acquisition (geode_acq)
~~~~~~~~~~~~~~~~~~~~~~~

One engine serves the channels that the scheduler marks as searching. For each new sample n of such a
channel it reads samples n - 16 and n - 32 from the ring, and updates the lag-16 autocorrelation and
the energy, summed over both branches and over a 16-sample window::

    P(n) = P(n-1) + sum_b [ r_b(n) conj(r_b(n-16)) - r_b(n-16) conj(r_b(n-32)) ]
    R(n) = R(n-1) + sum_b [ |r_b(n-16)|^2 - |r_b(n-32)|^2 ]

Both use samples reduced to 10 bits (the 16-bit value shifted right by 6 with rounding, saturated to
-511 to 511), so that the sums are exact and the update never drifts. P and R are cleared when the
channel starts searching, and a term enters the recursion only when every sample it uses was written
after that point: the added terms from sample s0 + 16 on and the subtracted terms from s0 + 32 on, where
s0 is the first sample of the search. P and R are then the exact window sums over the samples seen.

Detection.

- ``mag(P)`` is max(abs(Re P), abs(Im P)) + min(abs(Re P), abs(Im P)) / 2.
- The plateau condition holds while ``2 mag(P) >= R`` and ``R >= energy_floor`` (register).
- After the condition has held for 64 consecutive samples the channel is armed. From the next sample
  on, P is added into a sum P_s at every sample that has ``4 mag(P) >= 3 R``.
- The first sample n_f of an armed channel for which the condition fails marks the end of the STF.
  The engine reports T = n_f - 2 (acq_fall_offset) as the first LTF sample, and the coarse CFO from
  the sum, ``increment = (-angle(P_s) + 8) >>> 4`` in phase units (0 when nothing was summed).

Summing P over the plateau matters. The last strong sample before the fall already holds LTF terms, and
a P latched there gave a coarse CFO error of 829 Hz RMS at 20 dB in the reference model, against 7 Hz
for the sum. The fall comes 1 to 4 samples after the true LTF start at 20 dB, so an offset of 2 puts T
within -1 to +2 samples of it.

=====================  ===  ====  ================================================
signal                 dir  bits  meaning
=====================  ===  ====  ================================================
channel_search         in   4     channels that are searching (from sched)
energy_floor           in   16    register
detect_valid           out  1     pulse
detect_channel         out  2
detect_ltf_start       out  24    T
detect_increment       out  21    coarse CFO as a phase increment
=====================  ===  ====  ================================================

The engine must keep up with four searching channels at 120 MHz (a sample each 90 cycles a channel) and
two at 60 MHz (each 45 cycles).

Derotator (geode_derot)
~~~~~~~~~~~~~~~~~~~~~~~

The derotator holds, for each channel, a reference phase, the sample index at which it applies, and the
increment. On a detection it sets phase 0 at index T and the coarse increment. At the start of a job with
window W it computes the phase at W, ``phase_W = phase_ref + increment (W - index_ref)`` modulo 2^24, and
moves the reference to (phase_W, W). The FFT then asks for the rotation of sample n of the window, which
is ``r exp(j 2 pi (phase_W + increment n) / 2^24)``, with a CORDIC per branch. The CORDIC's constant
gain is left in its output and taken out by the twiddles of the FFT's second pass, so the bins are
still the DFT divided by 16.

After each PHR or PSDU job the combiner reports the common phase error phi of the symbol. The derotator
then closes a second-order loop, ``increment -= phi >>> integral_shift`` and
``phase_ref -= phi >>> proportional_shift`` (registers, default 8 and 1). The increment saturates at 21 bits
and the phase wraps. A positive phi means the derotated symbol is ahead, so both corrections subtract.
With an integral shift of 6 the loop is unstable (the model's phase error grew 2.2 times a symbol), and
8 keeps the longest test frame within 2 degrees.

Interfaces: ``detect_*`` from acq; ``job_start`` (pulse), ``job_channel``, ``job_window`` (24 bits) from
sched, answered by ``phase_ready`` (pulse); a rotation stream ``rotate_valid_in``, ``rotate_offset`` (7
bits, n), ``rotate_data_in`` (64 bits, a ring word) and ``rotate_valid_out``, ``rotate_data_out`` after a
fixed latency; ``track_valid`` (pulse), ``track_channel``, ``track_phase`` (24-bit signed phi) from comb.

FFT (geode_fft)
~~~~~~~~~~~~~~~

A 128-point decimation-in-frequency FFT with three radix-4 passes and a final radix-2 pass, on both
branches of a job together, in 1,024 cycles at most from ``fft_start`` to ``fft_done``. Each bank has a
working half (addresses 0 to 127) and a storage half (128 to 255).

================  ==============================  ==============================
pass              branch 0                        branch 1
================  ==============================  ==============================
1 (radix 4)       ring, derotated -> bank 0 work  ring, derotated -> bank 1 work
2 (radix 4)       bank 0 work -> bank 1 work      bank 1 work -> bank 0 work
3 (radix 4)       bank 1 work -> bank 0 work      bank 0 work -> bank 1 work
4 (radix 2)       bank 0 work -> bank 1 storage   bank 1 work -> bank 0 storage
================  ==============================  ==============================

Pass 1 reads each ring word of the window once and writes both branches. In passes 2 to 4 each bank
serves one branch's reads and the other branch's writes in alternate cycles. Both branches use the
same in-place address sequence, and writes trail reads by less than a pass, so a word is always read
before the other branch overwrites it. The last pass writes bin k at storage address 128 + k.

Scaling is a right shift by one with rounding after every pass (so the output is the DFT divided by 16),
with saturation to 16 bits.

Tone read port, used by the combiner and the channel estimator at times when no pass runs:
``tone_read_request``, ``tone_read_bin`` (7 bits) in, and two cycles later ``tone_read_valid``,
``tone_y0`` (branch 0, from bank 1) and ``tone_y1`` (branch 1, from bank 0).

Channel estimator (geode_chest)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

LTF job: for each active tone, ``H_b(a) = L(a) Y_b(a)`` (with -32768 saturated to 32767), written to
address 128 c + a.

Update, after the decoder: for each active tone, X(a) is the pilot value B(i) Q(s) or the re-encoded data
symbol. With E_b = Y_b conj(X) for the real and BPSK values, and E_b = (Y_b conj(sign(X))) 181 / 256 for
QPSK (sign(X) = (+-1 +- j)), the new estimate is ``H_b + ((E_b - H_b) >>> update_shift)`` (register,
default 3). The update reads H and writes it back in the same pass.

A read port ``estimate_read_request``, ``estimate_read_address`` (9 bits) in, ``estimate_read_valid``,
``estimate_read_data`` (64 bits) two cycles later, serves the combiner. Interfaces to sched:
``estimate_start``, ``update_start`` (pulses, with job channel and symbol index) and ``chest_done``.
To reenc: ``reenc_query_index`` (data index d, 7 bits) out, ``reenc_query_symbol`` (2 bits, {q sign,
i sign}, 1 meaning negative; for BPSK only the i sign counts) in, combinational.

Combiner (geode_comb)
~~~~~~~~~~~~~~~~~~~~~

For each tone, ``z = sum_b conj(H_b) Y_b``. This is the maximal-ratio combined value z = conj(H) Y / S
scaled by its weight S = sum_b abs(H_b)^2, so a faded tone enters the soft bits with little weight, as the
optimal soft value requires, and no per-tone division is needed.

1. Pilot pass: ``c = sum_i B(i) Q(s) z(pilot i)`` over the 8 pilots. The common phase error is
   phi = angle(c). The scale is ``w = conj(c) 192 / |c|^2``, one pipelined reciprocal a symbol.
2. Data pass: for each data tone in despreading order (j = 0 to J - 1, and for each j the copies
   m = 0 to R - 1, tone d = j + m J), soft = z(d) w, both parts rounded and saturated to -127 to 127.
   A tone whose weight equals the mean pilot weight and that carries +1 gives 24.

Outputs: ``soft_valid``, ``soft_i``, ``soft_q`` (8 bits each), ``soft_last``; ``track_*`` to the derotator;
``comb_done``.

Link quality (geode_lqi)
~~~~~~~~~~~~~~~~~~~~~~~~

The link quality unit gives each frame that ends normally an 8-bit LQI, the value of its channel's
LINK_QUALITY register, from the three PHR symbols. It takes the combiner's pilots in its pilot pass,
and for each symbol forms a noise term N from the exact complex differences of neighbouring pilots,
each multiplied by its known value B(i) Q(s), so that the common phase cancels. The signal term is
the combiner's pilot power ``P = |c'|^2`` with its shift k. The unit adds ``L = lg(P) + 16 k - 2 lg(N)``
in eighths of a binary logarithm into a sum A per channel over the PHR symbols, and at the frame's
normal end maps A to 0 to 255, about 1/8 dB a step. The exact rules, widths, constants and schedule
are in its unit note (Link quality).

- The noise term is the magnitude of an exact complex difference, never a power minus a coherent
  power, so the LQI orders frames by SNR and not by CFO.
- The mapping is monotonic in SNR at every CFO, saturates at 0xFF, and spreads far more than eight
  distinct values between the weakest frame that MCS0 decodes and a strong MCS3 frame, as the
  reference model's sweep shows (Link quality, Sweep).
- LINK_QUALITY[c] loads at the edge that sets EVENT.frame_done for channel c. An aborted frame leaves
  it unchanged, and rst_n clears it.
- The unit adds no cycle to a job. It is clocked by the combiner's datapath gate and, for
  LINK_QUALITY, by the register unit's counter gate, both open whenever the registers load.

=======================  ===  ====  ================================================
signal                   dir  bits  meaning
=======================  ===  ====  ================================================
combined_*, shift,       in   .     comb's stage 6 pilot, its sign, P and k
power, power_ready
job_channel, job_symbol  in   .     from sched
event_frame_done         in   1     from sched, the frame's normal end
frame_done_channel       in   2     from hdr
request_*, acknowledge   in   .     regs' core side of the access
link_quality_read        out  8     the byte read at 0x14 to 0x17, ORed into the read word
=======================  ===  ====  ================================================

Demapper (geode_demap)
~~~~~~~~~~~~~~~~~~~~~~

The demapper sums the R consecutive soft values of each logical symbol, s = sum over m, and quantizes
each part to a soft bit with hard decision s < 0 and confidence ``min(7, |s| >> (2 + log2 R))``. BPSK gives
one soft bit (from the real part) a logical symbol, QPSK two (real part first). The soft bits leave in
interleaved order, ``coded_valid``, ``coded_soft`` (4 bits), ``coded_last``.

The branch metric of one trellis step is the sum of the confidences of the two soft bits that disagree
with the branch's coded bits, at most 14. Two metrics at a state therefore never differ by 128 or more,
so 8-bit modulo path metrics compare exactly.

Deinterleaver (geode_deint)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The deinterleaver packs 8 soft bits a word into one half of deint_ram (halves alternate by job), so a
symbol takes at most 24 words. Once a symbol is complete it sends the decoder one pair a trellis step,
coded bits 2 s and 2 s + 1 read from positions i(2 s) and i(2 s + 1): ``pair_valid``, ``pair_ready``,
``pair_soft0``, ``pair_soft1`` (4 bits each), ``pair_last``.

Viterbi decoder (geode_vit)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

64 states, N add-compare-select units (parameter ACS_UNITS, 8 planned, 8 to 16 accepted), 64 / N cycles
a step. Path metrics are 8 bits modulo 256, restored from pm_ram (8 words a channel) at the start of a
job and saved at its end. A frame start and the first PSDU symbol set state 0 to metric 0 and every
other state to 64.

surv_ram holds one 64-bit survivor word a step, in a working region of 128 steps (addresses 0 to 127)
and a tail region of 32 steps a channel (128 + 32 c + step mod 32), which keeps the channel's last
32 steps.

Traceback at the end of each symbol starts from the state with the best metric at its last step and runs
back through the symbol and the valid part of the channel's tail region. Decisions 32 or more steps deep
are released. The last 32 are tentative. The survivor words of the newest steps then go into the tail
region. On the first job of the PHR and of the PSDU, symbol_start_state is 0, the coder's start state. At the PHR's last step and at the PSDU's tail (step 8 L + 6 - 1 of the PSDU) the traceback
starts from state 0 instead and releases every decision up to that step. Decisions of later pad steps are
dropped, and reach the re-encoder as zeros.

Outputs: ``bit_valid``, ``bit_value`` (released bits, oldest first, to hdr); for reenc ``symbol_start_state``
(6 bits, the coder state at the symbol's first step) and ``symbol_bit_valid``, ``symbol_bit_value``
(every decision of the current symbol, oldest first); ``vit_done``.

Header (geode_hdr)
~~~~~~~~~~~~~~~~~~

The header unit takes the released bits of a channel. The first 36 are the PHR: it checks the HCS and the
fields, and reports ``phr_valid`` (pulse) with ``phr_ok``, ``phr_mcs`` and ``phr_length`` to sched, and keeps the seed index itself.
It then descrambles the PSDU bits, packs bytes least significant bit first, and passes them to mac_out
with the channel and the first and last flags. After L bytes it reports ``frame_done``. The HCS is checked
at the end of the PHR's last job, before the first PSDU job starts.

Re-encoder (geode_reenc)
~~~~~~~~~~~~~~~~~~~~~~~~

The re-encoder codes the symbol's decisions from ``symbol_start_state``, interleaves the coded bits into a
buffer of 192 bits and answers the estimator's queries for data tone d with the signs of logical symbol
d mod J.

Output (geode_mac_out)
~~~~~~~~~~~~~~~~~~~~~~

A FIFO of 32 entries ({error, last, first, channel, byte}) drives the MAC stream on the core clock, which
leaves the block as mac_clk. ``fifo_free`` (6 bits) goes to sched. An abort request for a channel whose
frame is open at the MAC (first byte sent, last not yet) puts one entry with mac_last and mac_error and
data 0 into the FIFO.

Scheduler (geode_sched)
~~~~~~~~~~~~~~~~~~~~~~~

Per channel: disabled, searching, waiting for the LTF window, receiving (PHR then PSDU). The scheduler
starts the next job when no job is in flight, choosing among channels whose window is complete the one
whose window completed first (lowest channel number on a tie).

Before each job it checks two things.

- Ring overrun: if the channel's sample count has moved more than 496 samples past W, the frame is
  aborted (counted as ring overrun).
- Output room: before a PSDU job, if ``fifo_free`` is below 20 (16 bytes at most from one job and one
  reserved entry for each channel's abort marker), the frame is aborted (counted as output stall).
  The shared units never wait for the MAC.

A channel's frame is also aborted by an invalid PHR, by its channel being disabled, by a sample gap
(the input FIFO held in reset), and by a last PSDU job that ends without the header unit's frame_done.
A disable or a sample gap takes effect at once on a channel with no job in flight, and otherwise at the
end of that job, so that the header unit's state is never cleared while the decoder still sends it bits.
An aborted or finished channel returns to searching.

Rate change. A CTRL write that changes the rate request is carried out between jobs: the scheduler holds
new jobs, waits for the job in flight to end, switches the rate mux select, waits until the mux reports
the new leg active, and resumes. A request for 60 MHz while more than two channels are enabled, or an
enable of a third channel while 60 MHz is requested or active, is refused (interface notes, registers).

Performance counters. For each job the scheduler counts core cycles from the cycle in which the job's
window became complete (the ring write of sample W + 127) to the job's end (the last estimate write).
PERF_LOOP_LAST and PERF_LOOP_MAX keep the last and the largest count.

Cycle budget
------------

One job at MCS3 in func_hi with no other channel active:

==============================================  =============  ====================
step                                            budget         unit bench
==============================================  =============  ====================
window complete to FFT start                    10             5 (sched)
two transforms                                  1,024          937 without stalls
pilot pass, then 96 data tones combined         150            242
demap, despread, deinterleave (overlapped)      30             7 after the last tone
metric restore, 96 steps at 8 cycles, save      800            787
traceback of 128 steps and tail copy            200 to 240     230
re-encode and update of 104 tones, 2 branches   230            217
total                                           about 2,500    2,427 at the top
==============================================  =============  ====================

The combiner takes one tone every two cycles, with the two branches sharing its multipliers, which
costs about 90 cycles against the first budget and halves its multipliers. The top-level bench measured
2,427 cycles for one channel alone (PERF_LOOP_MAX).

The limit is 4,000 cycles. Four aligned channels finish near 9,800 of the 14,400 cycles of a symbol at
120 MHz, and two near 4,900 of 7,200 at 60 MHz. The last job reads its window about 110 samples after it
completed, well inside the 352 samples before the writer returns.

Size and outline
----------------

The planned size is about 74,000 standard cells. The flow's first synthesis at ACS_UNITS 8, the
smallest legal count, gave 73,848 logic cells and 1.105 mm2 without the synthesis buffers (runs r01 and
r03). The first estimate of about 32,000 cells was low mainly in the registers and in the mapping. The
block has about 10,500 flops, which take half the standard-cell area, and every flop of the library
has a reset pin, so a register without a reset also takes a tie cell. The synthesis script that meets
the period maps for delay, which gives more and smaller cells than an area map.

The limits plan 148,000 cells. The sign-off size check holds the synthesized logic cells, buffers and
ties aside, to 1.5 times that, 222,000. Release 1.0's synthesis had 73,674 logic cells against that
bar (run r15). With the buffers that ABC inserts it had 146,517 cells, and the floorplan stage removes
72,841 of those buffers.

The outline was sized once, at RTL freeze, from the synthesized area of r03. A starting utilization of
52% for cells and macros at an aspect ratio of 1.3 gives a core of 2,316.96 x 1,780.38 um, a whole
number of 0.48 um sites and 3.78 um rows. A margin of 67 sites and 9 rows (32.16 x 34.02 um) holds the
supply ring and gives a die of 2,381.28 x 1,848.42 um, or 4,401,606 um2. The flow holds the die and the
core as constants, so that a later synthesis can't move them.

Clocks, resets and scan
-----------------------

See the architecture of the clock tree and modes below, and the interface notes for what is seen at the
ports.

- The constraints give clk_lo a period of 16.666 ns, exactly twice clk_hi's 8.333 ns, so that the timer
  finds a common period for the paths between them.
- clk_hi and clk_lo meet in the rate mux, a glitch-free mux with a two-flop synchronizer on the falling
  edge of each leg and cross-coupled enables. The test mux, built the same way, passes scan_clk when
  test_mode is high, and its output is the core clock. rst_n resets both muxes to their leg 0.
- The modes are set by case analysis on the enable pin of each unused leg's gate inside the mux wrappers.
- The afe and host domains each have a static test clock mux at their root, fed from a tap of the core
  tree in scan_shift.
- Each unit gates its datapath clock with sg13g2_slgcp_1 behind a wrapper, with the test enable driven
  by scan_en.
- Scan uses sg13g2_sdfrbpq_1 flops, swapped in by the flow and stitched by placement into 8 chains.
- During a shift the tester holds test_mode and scan_en high and all three resets inactive, and it
  changes them only while scan_clk is stopped. scan_shift therefore times the chains from scan_in to
  scan_out, the outputs that the shifting registers drive, and the handshakes of the muxes with the PLL
  clocks. It times neither capture nor reset recovery. Capture with scan_en low is not one of the
  signed-off modes.

Clock tree as built
-------------------

The flow builds the core tree in the clock tree stage, from the leaves up.

- Leaf clusters. The core is cut into cells at every macro edge, and cells wider than 400 um or taller
  than 300 um are cut again. A cell lies wholly inside a macro or wholly outside, so no cluster
  straddles an SRAM. A cell with fewer than 40 sinks joins the smallest neighbour that shares an edge
  with it. An SRAM counts where its clock pin is, on its bottom edge.
- Leaves. Each clock gate gets a clone at the tap for every 64 of its registers in a cluster, and the
  free-running registers of a cluster hang on buf_8 leaves of up to 64 sinks. Each SRAM clock pin is a
  leaf of its own. Every gate drives one buf_8 beside it at the tap, and the tree builder puts two
  levels of fanout 8 below that buffer, from buf_4 and buf_8 only. Once the builder has placed its
  buffers, each leaf buffer moves back beside its gate, so that the wire from the tap to the registers
  is driven behind the gate.
- Taps. The tap of a cluster stands at the centre of its sinks and drives its leaves through buf_8
  tap buffers of eight loads each, so that no clock net exceeds the kit's fanout of 8.
- Distribution. Three levels of buf_16 reach the taps. At each level the taps are split four ways by
  halving along the wider side of their spread twice, each node stands at the centre of its children,
  and the top node takes as many arms as the tap count needs.
- Trunk. Both muxes sit beside the clock pins, and buf_16 repeaters about 1 mm apart carry the clock
  from the test mux to the top node.

The leaves are then measured at the slow corner and padded with buf_2 stages, up to a fixed target of
2.6 ns on the flow's placement estimate (GEODE_CLOCK_TARGET). On a gated leaf the pads stand behind
the gate, in front of its leaf buffer, so that they toggle only while the gate is open. On a free
leaf they stand in front of its buffer. A
leaf later than the target keeps its arrival. The test legs of the afe and host muxes take their
clock from the first trunk node and are padded to the same target, so that those registers shift with
the core in scan_shift. The rate select register is clocked from a leaf like every core register,
and it stands beside the muxes, since its path into the leg synchronizers has half a period.
mac_clk leaves through a buffer at its pin, fed from the nearest tap. The trunk and distribution nets
carry a rule of double width and spacing on Metal4 and Metal5.

After detailed routing, the closing repair in the router's session gives the registers of a leaf net
that see more than 120 ps of clock slew at the slow corner a buf_8 at their centre.

Release 1.1's tree had buf_16 at every level below the distribution. The builder chose buf_16 for
every buffer it placed, so each free leaf of about 40 registers took up to 13 of them, and the gates
moved to their leaf buffers, so that the ungated tap buffers drove 34 mm of wire. Release 1.2 sizes
these stages to their loads (Power budget, below).

Clock budget
------------

The budget runs from the clock pins to the clock pin of the latest flop or SRAM, at the slow corner
with the 1.05 late derate. The clock tree check walks the paths to the latest and the earliest pin of
each mode and corner and gives the time spent in each segment, and each run record lists them.

=========================================  ========  ===================================================
segment                                    budget    what it holds
=========================================  ========  ===================================================
rate and test muxes                        0.30 ns   four nand2_2 stages beside the clock pins
trunk                                      0.30 ns   two buf_16 repeaters to the top node
distribution                               0.75 ns   three buf_16 levels
tap buffer                                 0.15 ns   one buf_8 at the tap
gate and leaf buffer                       0.40 ns   slgcp_1 beside one buf_8
below the leaf buffer                      0.45 ns   two levels of the tree builder, buf_4 and buf_8
pads                                       0.35 ns   buf_2 stages up to the target, on early leaves only
total                                      2.70 ns   against the 3.0 ns limit
=========================================  ========  ===================================================

A leaf with no gate or with few sinks arrives early, and its pads bring it up to the target. The
spread left after padding is the skew, which the budget holds under 0.3 ns against the 0.6 ns limit.

Power budget
------------

The specification's goal is 27.8 mW or less on the bench's workload (four channels at 120 MHz,
typical corner, the final netlist's activity), a fifth below release 1.1's 34.77 mW. The budget below
is written from the power table of 1.1 (``make power-report`` on r21's final database) and holds each
part of the tree and each register group to a share of the goal. It ranks the changes of release 1.2
by what they can save, and an attempt is judged against it after the clock tree stage.

=========================================  =======  ========  ==============================================
part                                       1.1 mW   budget    how the budget is met
=========================================  =======  ========  ==============================================
free-running leaves                        11.33    3.00      buf_8 leaves, the builder on buf_4 and buf_8
gated leaves below the gates               3.71     2.40      the same sizes behind every gate
tap buffers                                2.50     1.30      buf_8, driving the gates beside them only
pads                                       0.86     0.45      behind the gates on gated leaves
gates                                      0.85     0.85      one clone for every 64 registers, as in 1.1
distribution and trunk                     1.51     1.51      unchanged buf_16 with the double-width rule
muxes, test legs, mac_clk, side domains    0.33     0.33      unchanged
free-running registers                     7.27     7.27      unchanged in the first attempt
gated registers and the rest               3.60     3.60      unchanged
combinational                              1.78     1.80      the LQI pipeline stage adds little
SRAMs                                      1.04     1.04      unchanged
total                                      34.77    23.55     against the goal of 27.8
=========================================  =======  ========  ==============================================

The free-running registers are the next lever. Their 1,511 flops draw 7.27 mW, about 4.8 uW each,
against 0.39 uW for a gated flop, and nearly all of them change Q in under 1% of the cycles. Gates for
the groups that hold most of the time come second, and gating higher in the tree (fewer clones) third,
since the gates' own clock pins draw only 0.85 mW.

Verification
------------

The reference model in ``model/`` is bit-exact with the RTL from the bus to the MAC: acquisition,
derotator, FFT, estimator, combiner, demapper, deinterleaver, decoder, re-encoder, header and link
quality. It writes the test cases in ``tests/cases``, each with the bytes that it decodes (Test
cases, in ``tests/cases/README.rst``) and the LQI of the frame. ``make datapath`` runs every case through
the whole RTL and compares the tone values, soft values, phases, estimate writes and released bits of
every job, the link quality unit's N and L of every symbol and its LINK_QUALITY with the model
(Reference model, Comparison with the RTL). That comparison is also the direct check of the
decision-directed update, since it compares every word that an update writes.

The top-level testbench in ``tb/`` is written from this specification and the interface notes. It
has at most 12 runs and takes at most 40 seconds of simulation in all, because the mutation check
repeats it for every mutant. Each run starts with a reset and ends with ``BENCH PASS`` or
``BENCH FAIL``.

=============  ==============================================================================
run            what it covers
=============  ==============================================================================
workload       four aligned frames (ch0 to ch3) in func_hi, the counters, STATUS, EVENT and
               host_irq, FIGURE hi_symbol_cycles
single         mcs3_long alone on channel 0, FIGURE loop_cycles. lqi_28 on channels 1 and 2,
               80 samples apart, with its jobs between those of mcs3_long. Channel 1's frame
               ends with the register port idle and gives the edge of the LINK_QUALITY update,
               and a read of LINK_QUALITY2 in that edge's cycle must return the old value
rate_lo        refused CTRL writes, a switch to 60 MHz inside the first PHR job and back with
               traffic on two channels, LINK_QUALITY of both frames equal to that without a
               switch, FIGURE lo_symbol_cycles and the shortest mac_clk pulse
registers      every address after reset, unused addresses, field and clear rules, writes to
               LINK_QUALITY0 to 3 ignored, the overflow count with the core clock held, test
               mode passing scan_clk to the core and mac_clk
resets         each reset alone in mid-traffic after two short frames, with LINK_QUALITY read
               in the first host_clk cycle after afe_rst_n and host_rst_n, a LINK_QUALITY0
               read pending during rst_n with every LINK_QUALITY set, rst_n while a first byte
               is offered at the MAC, a CTRL write in the first host_clk cycle after rst_n,
               then edge_mcs2, two short frames and a bad HCS
reset_sweep    all resets at their minimum length at consecutive phases of a FIFO transfer,
               then pairs of one channel's words in consecutive core cycles
backpressure   MAC stalls and the output-room abort
overflow       FIFO overflow counting and saturation, afe_rst_n with the core clock held, and
               the core edge from which the FIFO takes words again
frames         every MCS with pad bits side by side, a bad HCS after channel 3's frame, and
               frames lost to disabled channels, none of which changes LINK_QUALITY
link_quality   lqi_04 to lqi_16 on four aligned channels with the register port idle from
               before the first STF until every frame has ended, then every address read with
               each LINK_QUALITY set, and writes to LINK_QUALITY0 to 3 ignored
=============  ==============================================================================

Every frame that reaches the MAC must carry exactly the bytes that the model decodes from its case,
and every counter must hold the number that the interface notes give. Every run reads the
LINK_QUALITY of each channel that has ended a frame, and all four at its end. After a frame that ends
normally, its channel's LINK_QUALITY must read the LQI that the model gives for the case (the last
line of its expect file), and after a header error or an abort it must keep its value. rst_n clears
it to 0.

Several cases put the PSDU near its decoding threshold with a second noise source over the PSDU
alone, so that acquisition and the PHR still work and the decoder gets many close decisions. A
one-bit change in the datapath (a branch metric, a multiplier bit, a RAM read bit, the update of an
estimate) then changes the decoded bytes, which an error-free frame would hide. One case carries
full-scale impulses that drive the derotator into saturation, one runs at the bottom of the input
range and one at the top with a frequency-selective channel, so that the combiner's larger tone
exponents are used.

Some checks depend on the exact cycle of an event. The bench can hold the core clock between two
clk_lo periods and let it run again for a set number of edges.

- overflow releases afe_rst_n with the core clock held, then gives two core edges and holds the
  clock again. The read side of the FIFO is out of reset after the second edge, but read_released
  rises only on the third, so no word may be taken or counted (Input FIFO, Resets). After four
  edges the FIFO must take eight words and count the rest as dropped.
- reset_sweep holds the core clock twice while channel 2 searches alone, and sends two words of
  that channel each time, 16 samples apart. The FIFO delivers each pair in consecutive core cycles,
  so the second word arrives as the first is picked (Acquisition, Special cases). All words reduce
  to zero except the second of the first pair, which is at full scale. A sample that entered P
  and R in place of the one before it would leave R about 10^6 too large, and channel 2 would then
  miss the frame that follows.
- single steps the held core clock one edge at a time, with EVENT.frame_done enabled as an
  interrupt, and reads host_irq after each edge. It counts, from a release of the clock, the edge
  at which channel 1's frame sets EVENT.frame_done and the edge at which a held request is
  performed. From the same release, channel 2's frame repeats the core's work edge for edge, so a
  read placed by the difference falls in the cycle of channel 2's update. It must return the old
  value (interface notes, Meeting requests).
- resets stops the MAC in front of the first byte of a frame, so that mac_first is high when rst_n
  asserts. Every stream output must be zero at the assertion and at the end of each rst_n
  (interface notes, Resets).

Weaknesses of the bench:

- It sees the datapath only through decoded bytes and counters. A change in the last bit of a tone
  value reaches the MAC only where it moves a soft bit across a step of its quantization and the
  decoder's path with it, which most cases absorb. edge_mcs2 is decoded without error, but its
  PSDU lies so close to a wrong decision that a stuck low bit in the derotator's angle sum, or an
  inverted correction bit of one Booth row in the FFT multiplier, turns 10 of its bits. The bench
  catches such faults only where they reach that frame. ``make datapath``, which compares every tone value with
  the model, is the direct check of the datapath's arithmetic.
- No port or register shows the derotator's phase or the acquisition sums, so the bench judges
  them only through detection and decoding.

Release 1.1
-----------

Release 1.1 adds the link quality unit and LINK_QUALITY0 to LINK_QUALITY3 to release 1.0 (Link
quality, in the unit notes). The unit is added to release 1.0's routed layout by a functional ECO,
not by a new implementation of the block.

- Every cell of release 1.0 keeps its place. The outline and the pins stay those of 1.0.
- The new logic is synthesized from the new RTL alone (the unit, its registers and the OR into the
  read word) and connected to the 1.0 flops by the names that the RTL gives them.
- The new flops are scan flops on the existing eight chains.
- The new flops hang on the existing clock tree under the gate that the RTL names for them, the
  combiner's datapath gate for the pilot and symbol registers and the register unit's counter gate
  for LINK_QUALITY0 to LINK_QUALITY3.

Unit notes
----------

.. include:: units/afe_fifo.rst
.. include:: units/ring_ctrl.rst
.. include:: units/acq.rst
.. include:: units/derot.rst
.. include:: units/fft.rst
.. include:: units/chest.rst
.. include:: units/comb.rst
.. include:: units/lqi.rst
.. include:: units/demap.rst
.. include:: units/deint.rst
.. include:: units/vit.rst
.. include:: units/reenc.rst
.. include:: units/hdr.rst
.. include:: units/mac_out.rst
.. include:: units/sched.rst
.. include:: units/regs.rst
.. include:: units/model.rst
