Re-encoder
==========

The re-encoder (``geode_reenc``) rebuilds the transmitted logical symbols of a decoded symbol for
the estimate update. It codes the decoder's decisions of the symbol from the symbol's start state,
interleaves the coded bits into a 192-bit buffer and answers the estimator's query for data tone d
with the signs of logical symbol d mod J. The answer is combinational.

Ports
-----

===================  ===  ====  ============================================================
port                 dir  bits  use
===================  ===  ====  ============================================================
job_mcs              in   2     0 for the PHR, held for the job
vit_start            in   1     pulse, clears the buffer and the coder's counters
symbol_start_state   in   6     coder state e[5:0] before the symbol's first step
symbol_bit_valid     in   1     one decision, oldest first
symbol_bit_value     in   1
reenc_query_index    in   7     data index d, 0..95
reenc_query_symbol   out  2     {q sign, i sign} of logical symbol d mod J, 1 negative
===================  ===  ====  ============================================================

Operation
---------

- vit_start sets every buffer bit to 0 and restarts the bit count.
- The first decision after vit_start is coded from symbol_start_state, each later one from the
  state after the previous decision, with the specification's coder (A first, then B, next state
  {e[4:0], b}). symbol_start_state must therefore be valid with the first symbol_bit_valid, as the
  decoder provides it (it holds from its traceback until the next job).
- Coded bit k (k = 2n for A and 2n + 1 for B of decision n) goes to interleaved position
  i(k) = (N_cbps / 12)(k mod 12) + floor(k / 12).
- Query d gives j = d mod J. For BPSK, bit 0 is the interleaved bit j and bit 1 is 0. For QPSK,
  bit 0 is bit 2j and bit 1 is bit 2j + 1.

The decoder gives exactly N_dbps decisions a symbol. Positions that a symbol does not write read as
0, a positive sign.

Structure
---------

The buffer is kept as 12 columns of 16 rows: coded bit k sits at flat index 16 (k mod 12) +
floor(k / 12), so the two bits of one decision share a row and take adjacent columns, and a write
needs no MCS. A query maps interleaved position p to column p >> log2(N_cbps / 12) and row
p mod (N_cbps / 12), which for the four values of N_cbps / 12 (2, 4, 8, 16) is only a rewiring of the
index bits.

The coded pair and its two indices are registered before the buffer write, so a decision is in
the buffer two cycles after its symbol_bit_valid. vit_done follows the last decision by two cycles
and update_start follows vit_done, and the estimator's first query is answered two cycles after
update_start, so every query sees the complete symbol.

Clocks and reset
----------------

Everything, the 192 buffer bits included, is behind one ``geode_clock_gate``, open with vit_start,
symbol_bit_valid and a pending write. The coder state and counters have reset, the buffer does not.

Verification
------------

``tests/unit/reenc_tb.sv`` runs eight symbols at each MCS (the first all-zero, the others with
random start states and decisions, random gaps between decisions and random values on
symbol_start_state outside the first bit). After each symbol it queries all 96 data indices and
compares them, exactly, with a bench-side coder, interleaver and mapper written from the
specification's formulas. For BPSK only bit 0 is compared. The build command is that of the
estimator's bench without the SRAM files, with ``reenc`` in place of ``chest``.
