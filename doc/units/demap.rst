Demapper
========

The demapper (``geode_demap``) despreads the combiner's soft values and quantizes them to the 4-bit
soft bits of the decoder. It sums the R copies of each logical symbol as they arrive, in the
combiner's despreading order, and turns each part of the sum into a soft bit. The soft bits leave
in interleaved order (logical symbol j, real part first), which is the order the deinterleaver
writes.

Ports
-----

=============  ===  ====  ==============================================================
port           dir  bits  use
=============  ===  ====  ==============================================================
job_mcs        in   2     0 for the PHR, held for the job
soft_valid     in   1     one soft value
soft_i         in   8     -127..127
soft_q         in   8     -127..127, used for QPSK only
soft_last      in   1     with the job's last value, also ends a partial sum
coded_valid    out  1     one soft bit, from a register
coded_soft     out  4     {hard decision, confidence 0..7}
coded_last     out  1     with the job's last soft bit
=============  ===  ====  ==============================================================

Arithmetic
----------

For logical symbol j the sums are s_i = sum_m soft_i and s_q = sum_m soft_q over its R copies
(R = 4, 2, 2, 1 for MCS0 to MCS3), exact in 10 bits. Each part becomes the soft bit
``{s < 0, min(7, |s| >> (2 + log2 R))}``. BPSK (MCS0, MCS1 and the PHR) gives one soft bit from s_i, and
QPSK gives the bit of s_i and then the bit of s_q. A zero sum gives 0000.

The shift keeps the confidence of a full-scale copy set at 7 (127 R >> (2 + log2 R) = 31) and the
value of one mean-weight +1 tone of the combiner (24) at 6 for every R.

Schedule
--------

The bit of s_i leaves two cycles after the last copy of the symbol arrives, and the bit of s_q one
cycle later. The combiner sends one value every other cycle, so the QPSK pair of one symbol is
always out before the next symbol's sum is ready. An assertion checks that an in-phase bit never
meets a pending quadrature bit. A job's last soft bit leaves 3 cycles (QPSK) or 2 cycles (BPSK)
after soft_last, about 245 cycles after comb_start.

The copy counter restarts after every R values and after soft_last, so a job always starts on a
new symbol.

Clocks and reset
----------------

The copy counter and the valid and last flags are on the free clock with reset. The sums and the
output soft bit registers are behind one ``geode_clock_gate``, open in every cycle with a soft
value, a complete sum or a pending quadrature bit.

Verification
------------

``tests/unit/demap_tb.sv`` sends six symbols at each MCS, three of them with random gaps between
values and one with full-scale and zero parts, at the combiner's pace for MCS3. It compares every
soft bit and coded_last with a bench-side despreader and quantizer, exactly, and fails on a missing
or extra soft bit. The build command is that of the estimator's bench without the SRAM files, with
``demap`` in place of ``chest``.
