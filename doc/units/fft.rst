FFT
===

The FFT (``geode_fft``) transforms the window of a job for both branches at once, as a 128-point
decimation-in-frequency FFT in four passes: three radix-4 passes and a final radix-2 pass. It holds
the two banks ``fft_bank0`` and ``fft_bank1`` (``geode_sram_256x32``), each with a working half
(addresses 0 to 127) and a storage half (128 to 255), and it serves the tone read port between jobs.

The datapath has two lanes. Lane A always reads bank 0 and writes bank 1, and lane B reads bank 1
and writes bank 0, one cycle behind lane A. In pass 1 lane A takes branch 1 and lane B branch 0,
so each branch alternates between the lanes from pass to pass. Each lane gathers a group of
elements, then emits its butterfly outputs one at a time (``geode_fft_lane``). One complex
multiplier (``geode_fft_multiplier``) serves both lanes, with Booth-coded twiddles from a
quarter-wave table (``geode_fft_twiddle``).

We apply each pass's twiddles at the input of the next pass instead of at its output. Pass 1 then
needs no multiplier, which matters because it runs at one sample a cycle for each branch, while
passes 2 to 4 need one multiplication a cycle for both branches together. The first multiplication
also takes out the derotator's gain K/2, so the bins are the DFT of the derotated samples divided
by 16.

Ports
-----

===================  ===  ====  =============================================================
port                 dir  bits  use
===================  ===  ====  =============================================================
fft_start            in   1     pulse, after the job's phase_ready
job_channel          in   2     held for the whole job
job_window           in   24    W, held for the whole job; bits 8:0 address the ring
fft_done             out  1     pulse, both branches' bins are in the storage halves
fft_read_request     out  1     held until granted
fft_read_channel     out  2
fft_read_address     out  9     (W + n) mod 512
fft_read_grant       in   1     combinational, from the ring controller
fft_read_valid       in   1     two cycles after a grant
fft_read_data        in   64    {b1_q, b1_i, b0_q, b0_i}
rotate_valid_in      out  1     one cycle after a grant, with rotate_offset = n
rotate_offset        out  7
rotate_data_in       out  64    the ring word, registered, two cycles after rotate_valid_in
rotate_valid_out     in   1     from the derotator
rotate_data_out      in   64    (K/2) times the rotated word
tone_read_request    in   1     only while no transform runs
tone_read_bin        in   7     bin k
tone_read_valid      out  1     two cycles after the request
tone_y0              out  32    {q, i} of branch 0, from bank 1 address 128 + k
tone_y1              out  32    {q, i} of branch 1, from bank 0 address 128 + k
===================  ===  ====  =============================================================

Arithmetic
----------

The rules below are exact. ``>>>`` is an arithmetic shift, "saturate16" clips to -32768 to 32767.

Element order. Element i (0 to 127) of a pass sits at this working address, for reading and for
writing its output in place:

======  ================================  =====================================
pass    address of element i              group and element within the group
======  ================================  =====================================
1       {i[1:0], i[6:2]}, the offset n    group j = i[6:2], element l = i[1:0]
2       {i[6:5], i[1:0], i[4:2]}          group i[6:2], element i[1:0]
3       {i[6:3], i[1:0], i[2]}            group i[6:2], element i[1:0]
4       i                                 group i[6:1], element i[0]
======  ================================  =====================================

So pass 1 reads ring offsets n = j + 32 l, pass 2 combines addresses 32 b + j + 8 l within each
block b of 32, pass 3 addresses 8 c + j + 2 l within each block c of 8, and pass 4 neighbours.

Inputs of a pass, per part:

- Pass 1: ``u = 2 d``, where d is the derotator's 16-bit output.
- Passes 2 to 4: ``u = (v w + 2^12) >>> 13`` for the 16-bit bank word v and the twiddle w, a
  complex product with exact real and imaginary parts (``v_i w_i - v_q w_q`` and
  ``v_i w_q + v_q w_i``). u fits 18 bits, so it is not saturated.

Butterflies, on u0 to u3 (u0, u1 for pass 4), for output m:

- Radix 4: ``S(m) = u0 + (-j)^m u1 + (-1)^m u2 + j^m u3``, computed as
  ``(u0 + (-1)^m u2) + (-j)^m (u1 + (-1)^m u3)``.
- Radix 2: ``S(0) = u0 + u1``, ``S(1) = u0 - u1``.
- Output ``saturate16((S + 2) >>> 2)`` for each part, written to the address of element m of the
  group. In pass 1 this is the specification's right shift by one with rounding, because u = 2 d.

Twiddles. The word at address a read in pass p gets ``w = G W^e`` with ``W = exp(-j 2 pi / 128)``:

======  ==================================================  =====================
pass    e                                                   G
======  ==================================================  =====================
2       (a mod 32) floor(a / 32)                            2/K = 1.21451
3       4 (a mod 8) (floor(a / 8) mod 4)                    1
4       16 (a mod 2) (floor(a / 2) mod 4)                   1
======  ==================================================  =====================

These are the DIF twiddles that passes 1 to 3 would apply to their outputs. K is the derotator's
gain, 1.6467602540. The parts come from two quarter-wave tables of 33 entries, rounded to the
nearest integer:

- ``Q(i) = round(16384 cos(2 pi i / 128))``, from 16,384 down to 0,
- ``QG(i) = round(16384 (2/K) cos(2 pi i / 128))``, from 19,898 down to 0 (pass 2 only).

With e = 32 s + f (s = 0 to 3, f = 0 to 31), A = T(f) and B = T(32 - f) from the pass's table T:

=====  ========  ========
s      w_i       w_q
=====  ========  ========
0      A         -B
1      -B        -A
2      -A        B
3      B         A
=====  ========  ========

Bins. After pass 4, position ``32 m1 + 8 m2 + 2 m3 + m4`` holds bin ``k = m1 + 4 m2 + 16 m3 + 64
m4``, and the pass writes it to storage address 128 + k. Branch 0 ends in bank 1 and branch 1 in
bank 0.

Accuracy. Against a direct DFT of the ideal derotated samples, divided by 16, a bit-exact Python
rendering of these rules (run outside the repository) gave an RMS error magnitude of 1.04 LSB and
at most 4.2 LSB a part (200 windows of noise and tones at the nominal level). The derotator's share
of the RMS is about 0.55 LSB.

Schedule
--------

Pass 1. The request for element i is held until granted. The ring controller gives way to the
writer and the acquisition engine, so grants may stall. The ring data passes the derotator and
reaches the lanes 19 cycles after its grant. Each lane holds a group when its fourth element
arrives and emits the four outputs in the next four cycles. Lane A writes bank 1 two cycles after
each emission, lane B writes bank 0 a cycle later. Pass 1 only writes.

Passes 2 to 4. Pass p starts at cycle T_p with no further stalls:

- Bank 0 is read (lane A) at T + 2 i, and bank 1 at T + 2 i + 1, both at the address of element i.
- The word leaves the multiplier five cycles after its read. Each lane holds a group at its last
  element and emits its outputs on every other cycle from the next one.
- Lane A writes element i to bank 1 at T + 2 i + 14 in passes 2 and 3, and at T + 2 i + 10 in
  pass 4, to the storage half. Lane B writes bank 0 a cycle after lane A.
- Bank 0 is read at even offsets from T and written at odd ones, bank 1 the other way round, so a
  bank never sees a read and a write in one cycle.
- T_2 follows pass 1's last write, T_3 = T_2 + 256 and T_4 = T_3 + 260. Pass 4 starts four cycles
  late because its two-element groups complete sooner. With T_4 = T_3 + 258 the first group of
  pass 4 would complete before pass 3's last group has emitted its fourth output.

Read before overwrite. In pass p the word at address r(i) of bank 0 holds the previous pass's
element of one branch. Lane A reads it at T + 2 i, and lane B writes the other branch's element i,
at the same address, at T + 2 i + 15 or later. Each address appears once in a pass, so every read
comes before the write that replaces its word. Bank 1 is the same with the lanes exchanged (read
at T + 2 i + 1, written at T + 2 i + 14).

Write before read. Pass p + 1 reads, at T + 256 + 2 i' or later, the word that pass p wrote at T + 2
i + 15 or earlier, where i and i' are the word's element indices in the two passes. Passes 2 and 3
both keep each 32-word block b within element indices 32 b to 32 b + 31, and passes 3 and 4 keep
each 8-word block within 8 c to 8 c + 7, so i and i' differ by at most 31 and the read comes at
least 179 cycles after the write. Pass 2 starts after pass 1's last write.

The RTL checks both orders with assertions: each read must find its word among the words that the
previous pass has written to that bank, and each working-half write must find its word among those
that the current pass has read. Further assertions check that a bank is never read and written in
one cycle, that a group does not complete before the previous group's outputs are out, that pass
4 writes only the storage half and passes 1 to 3 only the working half, and that ring data comes
two cycles after its grant.

Cycle count. Each cycle in which a pending ring request is not granted adds one cycle to pass 1
and to the job. Without stalls, and with fft_start in cycle 0:

==========================================  =========
event                                       cycle
==========================================  =========
first ring request                          1
last grant                                  128
last sample at the lanes                    147
last pass 1 write (lane B)                  154
first pass 2 read (T_2)                     155
first pass 4 read (T_4)                     671
last pass 4 write (lane B)                  936
fft_done                                    937
==========================================  =========

The specification's limit of 1,024 cycles therefore allows 87 stalled cycles in a job.

Tone read port. A request in cycle t reads both banks at 128 + k in cycle t, and tone_read_valid,
tone_y0 and tone_y1 are valid in cycle t + 2. Requests go to the SRAM pins without a register, which
leaves about 6.4 ns of the cycle for the requester's path at the slow corner. The scheduler's rule
keeps tone reads and transforms apart. A tone read during a transform is ignored (no
tone_read_valid) and flagged by an assertion, and so is an fft_start during a transform.

Clocking. The banks and the datapath (lanes, multiplier, twiddle pipeline, ring data register)
run on one gated clock, enabled by fft_start, a running transform, a tone read and the cycle after
it. The job control, the ring port, the bank control registers and the sequencers run on the free
clock with reset.

Implementation
--------------

- The multiplier uses radix-4 Booth digits of the twiddle, eight rows for each of the four real
  products. The rows' sign bits are inverted, so that the rows add as unsigned numbers, and one
  constant takes the difference back. The first stage adds rows 0 to 3 and rows 4 to 7 of each
  output part separately, the second stage adds the two and drops the 13 low bits.
- The twiddle module computes e from the pass and the address, looks up both table entries and
  registers the magnitudes, then applies the signs and codes the parts in a second stage.
- Each lane has three gather registers and four hold registers of 36 bits. The first output stage
  forms the two pair sums with the rounding constant, the second adds them with the rotation by
  (-j)^m and saturates.

Verification
------------

``tests/unit/fft_tb.sv`` runs the derotator and the FFT together against a model of the ring port
that withholds grants in a random share of the cycles. For each job it fills the window with
Gaussian noise or a complex tone at a random frequency (per-component RMS 2,048, one job at 4,096),
different for the two branches, runs the phase computation, the transform and the 128 tone reads,
and compares every bin with a direct DFT in real arithmetic of ``r(n) exp(j 2 pi theta(n) / 2^24)``
divided by 16. A part may differ by at most 6 LSB, and the RMS of the error magnitude over the 256
bins of a job may be at most 1.5 LSB. The jobs cover all four channels, a window that wraps the
ring, an index that wraps modulo 2^24 and increments of both signs up to the largest. The bench also
checks that a request is held until granted and that no job takes more than 1,024 cycles.

The bench runs from the repository root in about 0.1 s after a build of about 20 s::

    verilator --binary --timing --assert -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style \
      -Wno-SPECIFYIGN --top-module fft_tb -o fft_tb \
      $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
      $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
      $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
      $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
      rtl/geode_clock_gate.sv rtl/geode_sram_256x32.sv \
      rtl/geode_derot.sv rtl/geode_derot_cordic.sv \
      rtl/geode_fft.sv rtl/geode_fft_lane.sv rtl/geode_fft_twiddle.sv rtl/geode_fft_multiplier.sv \
      tests/unit/fft_tb.sv
    obj_dir/fft_tb

=====================================  ========  ===========  ===========  =========
job                                    stalls    cycles       largest      RMS
=====================================  ========  ===========  ===========  =========
noise channel 0                        0 %       937          3.24 LSB     1.04 LSB
noise channel 0 next symbol            25 %      972          3.14 LSB     1.12 LSB
tone channel 1 index wrap              10 %      953          2.88 LSB     0.98 LSB
noise channel 2                        30 %      1,004        4.69 LSB     1.04 LSB
tone channel 3                         0 %       937          3.51 LSB     1.07 LSB
tone channel 3 next symbol             25 %      971          2.74 LSB     1.01 LSB
noise channel 1 ring wrap              15 %      963          3.36 LSB     1.05 LSB
noise channel 0 at RMS 4,096           10 %      949          3.02 LSB     1.16 LSB
=====================================  ========  ===========  ===========  =========

The result is UNIT PASS. The bins of these jobs, and of two louder jobs that saturate, were also
compared with that Python rendering of the rules above, and all parts were equal. The reference
model implements the same rules, and in the whole block every tone value read from the banks on the
15 test cases equals the model's (Reference model, Comparison with the RTL).
