Input FIFO
==========

The input FIFO (``geode_afe_fifo``) carries channelizer words from afe_clk into the core clock. It
holds eight words of 66 bits ({afe_chan, afe_data}) in flops. The write side runs on the afe clock
(after the static test mux) and the read side on the core clock. The write and read pointers are
4-bit Gray counters, and each crosses bit by bit through its own ``geode_synchronizer``. Every
logic input of the other side takes the second stage (data_out) of a synchronizer, never the first.

Ports
-----

===============  ===  ====  =========  ==================================================
port             dir  bits  clock      use
===============  ===  ====  =========  ==================================================
afe_clock        in   1     .          write clock
afe_rst_n        in   1     async      raw port, combined with rst_n
rst_n            in   1     async      raw port, combined with afe_rst_n
test_mode        in   1     static     bypasses both reset synchronizers
afe_valid        in   1     afe_clock  a word is on afe_chan and afe_data
afe_chan         in   2     afe_clock
afe_data         in   64    afe_clock
clock            in   1     .          core clock
reset_n          in   1     .          not used, the FIFO makes its own side resets
scan_enable      in   1     .          test enable of the clock gates
sample_valid     out  1     core       a word is popped, from a register
sample_channel   out  2     core
sample_data      out  64    core
overflow_event   out  1     core       high in a cycle that reports drops
overflow_drops   out  17    core       the number of drops reported in this cycle
sample_gap       out  1     core       level, the read side is held in reset
===============  ===  ====  =========  ==================================================

Normal operation
----------------

- A rising afe edge with afe_valid high writes the word when the FIFO is not full. The word goes
  into the register that the write pointer names, and the pointer advances at the same edge.
- full is ``write_gray == {~read_gray_seen[3:2], read_gray_seen[1:0]}``, with the read pointer as
  the write side sees it. A word that finds the FIFO full is dropped.
- The read side pops one word in every cycle in which its pointer differs from the synchronized
  write pointer. The word is taken from the register that the read pointer names into the output
  registers, and sample_valid is high in the next cycle.
- A word appears on sample_valid 3 to 4 core cycles after the afe edge that wrote it: two
  synchronizer stages, then the output register.

Since the core clock is faster than afe_clk in both rate modes, the FIFO only fills while the core
clock is stopped, as during a rate switch. With the read pointer frozen the write side then sees
exactly eight words.

Each word register has its own clock gate, opened by the write of that word, so the storage needs
no enable multiplexers. A ninth gate opens the output registers in the cycles that pop.

Dropped words
-------------

The write side counts dropped words in a 17-bit Gray counter. Its bits cross through 17
synchronizers, and the read side decodes the count and compares it with the count it saw in the
previous cycle. The difference leaves as overflow_drops, and overflow_event is high in every cycle in
which it is not zero. OVERFLOW_COUNT adds the difference with saturation. Words dropped in consecutive
afe cycles, or while the core clock is stopped, are therefore each counted once, 3 to 4 core cycles
after the drop at the earliest. The counter cannot wrap before OVERFLOW_COUNT saturates, so a core
clock held for 2 ms with afe_valid high in every cycle still reads 16'hFFFF.

Resets
------

rst_n and afe_rst_n are ANDed, and the result feeds a ``geode_reset_synchronizer`` in each clock.
Either reset therefore holds both sides, and both pointers and both drop counters restart
together.

- The read side leaves reset on the second core edge after both resets are high. A flop
  ``read_released`` rises one cycle later. sample_gap is its inverse, so sample_gap is high from the
  assertion of either reset to the third core edge after both are high.
- The write side leaves reset on the second afe edge after both resets are high. It takes no word
  and counts no drop until ``read_released`` has come through a synchronizer in the afe clock. In
  the unit testbench the first word was taken at most 5 afe cycles after both resets were high.
- A reset empties the FIFO. Drops that are still crossing when the reset asserts are not reported.

Results
-------

==========================================  ===================================================
check                                       result
==========================================  ===================================================
``verilator --lint-only -Wall``             one warning, reset_n unused (by the port contract)
yosys, slow Liberty                         1,360 cells, 657 flops, 9 clock gates
OpenSTA at 8.333 ns and 31.25 ns, slow      worst setup slack +1.96 ns (core clock, read mux)
unit testbench                              UNIT PASS, under 1 s of simulation
==========================================  ===================================================

The testbench (tests/unit/afe_fifo_tb.sv) runs afe_clk at 31.25 ns and the core clock at 8.333 ns and
16.667 ns with random phase. It sends numbered words at random densities up to every cycle, stops
the core clock for 50 ns to 1 us, switches the core period, and asserts rst_n alone, afe_rst_n alone
and both, each for 250 ns or longer in mid-traffic at random times. It checks that every word written
is delivered once, in order and intact, or flushed by a reset, that every drop gives exactly one
overflow_event, that no word is taken and no drop counted while either side is held, that sample_gap
follows the read side's reset, that the FIFO holds eight words after a long stop, and that each
crossing Gray value changes in at most one bit a cycle.
