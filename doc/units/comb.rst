Combiner
========

The combiner (``geode_comb``) forms the maximal-ratio combined value z = sum_b conj(H_b) Y_b of each
tone, measures the symbol's common phase and scale on the eight pilots, and sends the data tones,
weighted and rotated, to the demapper in despreading order. Every tone is cut to a block floating
point form before the products: each of H and Y gets one exponent for its four parts and a 13-bit
mantissa. A tone then takes three 13x14 products a branch (the three-multiplier form of a complex
product), and the branches share the multipliers in consecutive cycles, so the unit handles one
tone every two cycles. Two more multipliers apply the weight, and between the passes they also form
the pilot power and the weight magnitudes. A restoring divider gives the reciprocal, and an iterative
CORDIC gives the phase.

Ports
-----

=======================  ===  ====  =========================================================
port                     dir  bits  use
=======================  ===  ====  =========================================================
comb_start               in   1     pulse
job_channel              in   2     held for the job
job_mcs                  in   2     0 for the PHR
job_symbol               in   11    symbol index s for the pilot sign Q(s)
comb_done                out  1     pulse, the cycle after soft_last
comb_tone_read_request   out  1     from a register, 0 when idle
comb_tone_read_bin       out  7     from a register, 0 when idle (ORed at the top)
tone_read_valid          in   1     checked by an assertion only
tone_y0, tone_y1         in   32    {q, i} of branch 0 and 1, two cycles after the request
estimate_read_request    out  1     from a register, in the same cycle as the tone request
estimate_read_address    out  9     128 c + a of the same tone, 0 when idle
estimate_read_valid      in   1     checked by an assertion only
estimate_read_data       in   64    {h1_q, h1_i, h0_q, h0_i}, two cycles after the request
soft_valid               out  1     one value every other cycle in the data pass
soft_i, soft_q           out  8     -127..127, two's complement
soft_last                out  1     with the 96th value
track_valid              out  1     pulse, once a job
track_channel            out  2     job_channel
track_phase              out  24    phi, two's complement, 2^-24 turn
lqi_clock                out  1     datapath_clock, the output of ``datapath_gate``
lqi_combined_real        out  28    register combined_real, z_m of the tone in stage 6
lqi_combined_imaginary   out  28    register combined_imaginary
lqi_combined_exponent    out  3     register combined_exponent, the tone's exponent e
lqi_pilot_term_negative  out  1     register pilot_term_negative, B(i) Q(s) = -1 in stage 6
lqi_stage_valid          out  1     stage_valid[6]
lqi_stage_pilot          out  1     stage_pilot[6]
lqi_accumulate_count     out  3     register accumulate_count, the pilot index i
lqi_power                out  26    register power, P
lqi_power_ready          out  1     register power_ready, pulse, P and k valid
lqi_shift                out  5     register shift, k
=======================  ===  ====  =========================================================

The ``lqi_*`` ports feed the link quality unit. Each is a wire from the named register or gated
clock, without logic, so that the ECO that adds the unit to release 1.0's layout finds its
connections by the registers' names.

Arithmetic
----------

The steps below are exact integer rules. ``>>>`` is the arithmetic shift (floor), sat_n saturates
to n-bit two's complement, and the magnitude of a part x for the exponents and the shift is
x for x >= 0 and -x - 1 otherwise (its one's complement).

Tone mantissas. For the four parts of H (and separately of Y) the exponent is 3 if a magnitude has
bit 14 set, else 2 if one has bit 13 set, else 1 if one has bit 12 set, else 0. Each part's mantissa
is x >>> e, 13 bits. The tone's exponent is e = e_H + e_Y (0 to 6).

Combined tone. With the mantissas, z_m = sum_b conj(H_b) Y_b exactly (28 bits). The unit computes it
as zr_b = k1 + k3 and zi_b = k1 + k2 with k1 = y_i (h_i - h_q), k2 = h_i (y_q - y_i) and
k3 = h_q (y_i + y_q), which gives the same integers. The tone's value is v = z_m 2^e (34 bits).

Pilot sum. c = sum_i B(i) Q(s) v(pilot i), in 37 bits, with the pilots in the order i = 0 to 7.
Q(s) uses s mod 511.

Normalization. L is the bit length of the larger magnitude of the two parts of c, and
k = max(0, L - 12). Then c' = c >>> k, part by part, so the larger part of c' lies in
[-2^12, 2^12) and is at least 2^11 in size whenever k > 0.

Reciprocal and weight.

- P = c'_re^2 + c'_im^2 (at most 2^25).
- r = floor(2^37 / P), 15 bits, by restoring division, or 32767 when P <= 2^22.
- The magnitude of each weight part is ``m = min(32767, floor(3 |c'_part| r / 2^13))``.
- w_re = -m_re for c'_re < 0 and m_re otherwise. w_im = m_im for c'_im < 0 and -m_im otherwise,
  since the weight is conj(c'). For P = 0 both parts are 0.

This is ``conj(c') 192 2^18 / |c'|^2`` within the truncation of r and m. With k > 0 the parts stay
below 24,576 and never saturate.

Soft value of a data tone.

- z' = sat15(v >>> k), part by part.
- soft_i = clip(floor((z'_re w_re - z'_im w_im + 2^17) / 2^18)) and
  soft_q = clip(floor((z'_im w_re + z'_re w_im + 2^17) / 2^18)), where clip limits the value to
  -127..127.

A tone with the mean pilot weight that carries +1 gives 24, as the specification states. z'
saturates only for a tone whose soft value would exceed about 540 in magnitude.

Phase. phi is the CORDIC angle of c'. For c'_re < 0 the start is x = -c'_re 2^8, y = -c'_im 2^8,
angle 2^23, and otherwise x = c'_re 2^8, y = c'_im 2^8, angle 0 (24-bit x and y). Then for
i = 0 to 15, from the values of the previous step: if y >= 0, x += y >>> i, y -= x >>> i,
angle += A_i, and otherwise x -= y >>> i, y += x >>> i, angle -= A_i, with
A_i = round(atan(2^-i) 2^24 / (2 pi)). phi is the angle modulo 2^24. For c' = 0 phi is 0.

Precision
---------

The bench compares every soft value with the exact formula
``clip(round(z conj(c) 192 / |c|^2))`` from the full 16-bit H and Y. The two differ by at most 1, and
in about 5% of the values by exactly 1. The largest error sources are the mantissa truncation
(2^-11 of the tone's larger part), z' (at most 0.1) and the truncation of r and w (2^-12).
phi differs from angle(c) by less than 3,500 units of 2^-24 turn (0.08 degree). This comes from
the mantissas of the pilot tones and the 13-bit c', and it is far below the phase noise of eight
pilots.

Schedule
--------

Cycle 0 is comb_start. The pilots are requested at cycles 2, 4, ..., 16 and the data tones at
40 + 2n for the n-th tone of the despreading order (j = 0 to J - 1, and for each j the copies
m = 0 to R - 1, data tone d = j + m J). Each request goes to the tone port and the estimate read
port in the same cycle for the same tone. Offsets from the request cycle T:

========  =====================================================================================
cycle     step
========  =====================================================================================
T + 2     exponents, mantissas and the three-product operands of both branches
T + 3     products of branch 0, in two halves
T + 4     products of branch 1, branch 0 summed
T + 5     z_m and its exponent
T + 6     pilot: added into c. data: z' formed
T + 7     weight operands of the real part selected
T + 8     weight operands of the imaginary part, real products in halves
T + 9     real part rounded and held, imaginary products in halves
T + 10    imaginary part rounded, both parts registered
T + 11    soft_valid
========  =====================================================================================

After the last pilot's sum (cycle 22) come k (23), c' (24), the squares (25 to 27), the reciprocal
(15 steps, cycles 29 to 43) and the weight (46). The CORDIC starts from c' at cycle 25 and
track_valid pulses at cycle 42. The first soft value is out at cycle 51, soft_last at 241 and
comb_done at 242, for every MCS.

The specification's budget gives 150 cycles to the combiner and 30 to the demapper. The unit takes
a tone every two cycles to halve its multipliers (five instead of ten). At MCS3 the demapper
cannot emit 192 soft bits, one a cycle, in less than about 200 cycles anyway, so the budget case
loses about 60 cycles, and a job stays near 2,560 cycles against the 4,000-cycle limit. The same
pace lets the demapper send the QPSK pair of an MCS3 tone before the next one arrives.

Clocks and reset
----------------

The sequencing (pass flags, counters, the step chain of the weight and the CORDIC) and the
request and output valid registers are on the free clock with reset. The request bin and address
are reset to 0 and held at 0 when idle. The datapath registers are behind one
``geode_clock_gate``, open from comb_start to comb_done.

Verification
------------

``tests/unit/comb_tb.sv`` models both read ports with their two-cycle latency and builds 64 jobs on
the four channels at every MCS: flat and three-tap responses of both branches, a deep fade of
branch 1 over 20 tones in some of them, amplitudes from 400 to 30,000 (parts saturating at full
scale), a common phase anywhere in the turn, estimation noise and random symbol indices. It
computes z, c and the exact soft values in the bench with its own PN9 and tone maps. It fails on a
soft value more than 1 away, a wrong order or count, a missing or extra soft_last, a phase more
than 3,500 units away, a missing track_valid, and requests whose bin and address disagree. The
build command is that of the estimator's bench without the SRAM files, with ``comb`` in place of
``chest``.

The reference model implements the arithmetic above. In the whole block every soft value and every
phi of the 15 test cases equals the model's (Reference model, Comparison with the RTL).
