Deinterleaver (geode_deint)
===========================

The deinterleaver stores each symbol's soft bits in deint_ram as they come from the demapper, and once
the symbol is complete reads them back in coded order as one pair a trellis step. deint_ram has two
halves of 128 words, and consecutive symbols alternate between them, so the next symbol can be written
while the last one is still being read.

Writes
------

The soft bits of a symbol arrive in interleaved order, so arrival index p is the interleaved position.
Soft bit p goes to nibble p mod 8 (bits 4 (p mod 8) + 3 to 4 (p mod 8)) of word p / 8 of the write half,
at address 128 h + p / 8. A symbol takes N_cbps / 8 words, 3 to 24.

A 32-bit shift register packs the soft bits, and each full word is written in the cycle after its
eighth soft bit. ``coded_last`` closes the symbol. The unit keeps the symbol's ``job_mcs`` with its half,
toggles the write half, and marks the closed half ready in the cycle after its last word is written.

Reads
-----

The halves are read in the order in which they were closed. Step s (0 to N_cbps / 2 - 1) needs coded
bits 2 s and 2 s + 1, which sit at

- i(2 s) = (N_cbps / 12) column + row, with column = 2 s mod 12 and row = 2 s / 12
- i(2 s + 1) = i(2 s) + N_cbps / 12

The unit keeps column and row as counters, so no division is needed. Each pair takes two reads, one for
each position, and two cycles later the wrapper's registered read data gives the nibble. A four-entry
FIFO holds the finished pairs, ``{pair_last, pair_soft1, pair_soft0}``, and ``pair_valid`` is high while it
is not empty. A pair's reads start only while the FIFO and the pairs already in flight leave a free
entry, so the FIFO never overflows whatever ``pair_ready`` does.

``pair_last`` marks step N_cbps / 2 - 1.

The single port serves a write first. A read that meets a write waits one cycle, and a write never
waits, since ``coded_valid`` has no back-pressure.

Timing
------

- A pair every two cycles while ``pair_ready`` is high. A write takes the port in at most one cycle of
  eight and delays the reads by that cycle. The decoder takes a pair every 8 cycles (4 at
  ``ACS_UNITS`` 16).
- ``pair_valid`` of a symbol's first pair rises 7 cycles after the cycle of its last soft bit.
- At most two symbols are held, one being read and one being written. A third symbol must not start
  before the first has been read in full, which an assertion checks. The job sequence never comes near
  this, because the decoder takes all pairs of a job before the next job's combiner starts.

Clock gating
------------

The packing register sits behind a gate that is open in the cycles of ``coded_valid``. A second gate,
open in the cycles in which read data returns, serves the held first soft bit and the FIFO entries.
Counters, pointers and the half flags run on the free clock.

Verification
------------

The unit bench ``tests/unit/deint_tb.sv`` interleaves random soft bits with the rule of the
specification (its own formula, not the package function) and sends 40 symbols of all four MCS. The
valid gaps are 0 to 60%, and ``pair_ready`` is high in 5 to 100% of the cycles. Each symbol starts as
soon as the one before the last is drained, so writes overlap reads of the other half. The bench checks
every pair and ``pair_last`` in order, and that no pair is left or comes extra at the end.

Run from the repository root::

    mkdir -p build/unit
    verilator --binary --timing --assert -j 2 -CFLAGS -O0 -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style \
      -Mdir build/unit/deint --top-module deint_tb rtl/geode_phy_pkg.sv tests/unit/deint_tb.sv \
      rtl/geode_deint.sv rtl/geode_sram_256x32.sv rtl/geode_clock_gate.sv \
      -v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
      -v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
      -v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
      -v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v
    build/unit/deint/Vdeint_tb

It checked 1,608 pairs of 40 symbols and printed UNIT PASS in 0.1 s after a 10 s build. Copies of the
unit with the second position one column too far, reads that ignore a write, no toggling of the halves,
one credit too many, the column wrapping at 12 and the nibble select a cycle early each made it fail.
A copy of the bench that starts each symbol without waiting for the drain stops on the overwrite
assertion.

Results
-------

Synthesis and timing as for the decoder (Viterbi decoder note, Results), with deint_ram as a black box.

========================  ============================================================
item                      value
========================  ============================================================
standard cells            491, of them 168 flops
buffers added             33
worst setup slack         2.95 ns
worst path                deint_ram access (5.17 ns at the slow corner) into the wrapper's
                          read register
``verilator -Wall``       clean
========================  ============================================================
