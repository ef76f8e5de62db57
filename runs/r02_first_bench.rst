r02 First bench run on the full RTL
===================================

``signoff run --only lock,design,bench`` on the first complete RTL failed 7 of its runs::

    fail run/test=single: BENCH FAIL ... channel 0, mcs3_long: 46 wrong bits, at most 0 allowed
    fail run/test=workload: BENCH FAIL ... channel 1, ch1: 12 wrong bits, at most 0 allowed
    fail run/test=overflow: ... OVERFLOW_COUNT after more than 65535 dropped words: register 0x08
         reads 0x0000001b, expected 0x0000ffff

Diagnosis.

- Every decode failure was in the last symbols of a frame. LOOP_CONFIG reset to an integral shift of 6,
  the value before the reference model showed that 6 makes the CFO loop unstable. The specification
  had moved to 8, the register reset had not. With 8 every frame decoded.
- The drop counter of the input FIFO crossed as a 5-bit Gray count, which wraps after 32 drops while
  the core clock is held. It now crosses as a 17-bit count and the core adds each difference whole.
- Two run names in design.json no longer existed in the bench.

After the fixes (commit a818b33)::

    PASS  bench        16 of 16 items passed, 54 s
    figures: bench_hi_symbol_cycles=8427 bench_loop_cycles=2427 bench_lo_symbol_cycles=4382
             bench_mac_clk_shortest_pulse_ns=4.166

Coverage passed in the next run on the same commit (3 of 3 items).
