Viterbi decoder (geode_vit)
===========================

The decoder runs the 64-state trellis of the K = 7, rate 1/2 code with ``ACS_UNITS`` add-compare-select
units, so a trellis step takes 64 / ``ACS_UNITS`` cycles. The 64 path metrics live in a shift array of
flops, the survivor words in surv_ram and the metrics of idle channels in pm_ram. After the last step of
a symbol a traceback walks back one step a cycle, and a stack of decisions turns its newest-first order
into the oldest-first streams that the header unit and the re-encoder take.

``ACS_UNITS`` may be 8 or 16. Both divide the 64 states into whole groups of a power of two, which
the metric array needs. The specification accepts 8 to 16, and no other value in that range divides 64.

Trellis
-------

A state is the coder state e[5:0], with e[0] the newest bit, and state number n is that 6-bit value.
Input bit b takes state e to ``{e[4:0], b}``, so state n has the two predecessors n >> 1 (e[5] = 0) and
32 + (n >> 1) (e[5] = 1), and the step's decision is n[0].

The codeword {B, A} from the predecessor with e[5] = 0 to state n is

- A = n[0] ^ n[2] ^ n[3] ^ n[5]
- B = n[0] ^ n[1] ^ n[2] ^ n[3]

and the predecessor with e[5] = 1 gives the complement of both bits.

Branch metrics
~~~~~~~~~~~~~~

``pair_soft0`` is coded bit A and ``pair_soft1`` coded bit B. When a pair is taken the decoder forms the
four branch metrics of the step, one for each codeword c = {B, A}::

    bm(c) = (soft0[3] != c[0] ? soft0[2:0] : 0) + (soft1[3] != c[1] ? soft1[2:0] : 0)

Each is 0 to 14 and 4 bits wide.

Add, compare, select
~~~~~~~~~~~~~~~~~~~~

With m(p) the metric of predecessor p and c the codeword above, state n takes::

    candidate0 = (m(n >> 1) + bm(c)) mod 256
    candidate1 = (m(32 + (n >> 1)) + bm(~c)) mod 256
    upper      = (candidate1 - candidate0) mod 256 >= 128
    m'(n)      = upper ? candidate1 : candidate0

so a tie keeps the predecessor with e[5] = 0. Survivor bit n of the step is ``upper``, the e[5] of the
chosen predecessor. Metrics wrap modulo 256 and are never normalized.

Metric array
------------

The array holds the 64 metrics in 64 / N groups of N (N = ``ACS_UNITS``). The units read the head group,
and every cycle of a step the array shifts by one group and takes the units' outputs at its tail.

- In cycle j of a step, unit u makes state n = j N + u from head elements 2 (u / 2) (state n >> 1) and
  2 (u / 2) + 1 (state 32 + (n >> 1)).
- After the step's last cycle the array therefore holds the states in natural order. The last shift of
  every step except the symbol's last one permutes as it shifts, so that head group g then holds state
  g N / 2 + e / 2 + 32 (e mod 2) at element e, which is the order that the units read.
- The survivor word collects N decisions a cycle and is written to surv_ram in the cycle after the
  step's last cycle.

The permute select reaches all 512 metric flops, so it comes from a flop that is set one cycle ahead.

Restore, save and the first symbol
----------------------------------

pm_ram word 8 c + w holds the metrics of states 8 w to 8 w + 7 of channel c, state 8 w + k in bits
8 k + 7 to 8 k (addresses 32 to 63 are unused).

- Restore. At ``vit_start`` the decoder reads the channel's 8 words, one a cycle, and shifts them into
  the array, the last shift permuting. On a first job (``job_first``) the same sequence shifts in the
  start pattern instead, with 0 for state 0 and 64 for every other state.
- Save. After the symbol's last step the array is in natural order, and the decoder writes it back word
  by word, 8 cycles for either ``ACS_UNITS``.

Best state
~~~~~~~~~~

The save stream also feeds the best-state search. Each word goes through a tree, pairs (0, 1), (2, 3),
(4, 5), (6, 7), then the two halves, then the word's winner against the running best of the earlier
words. At each compare the right operand wins only when (right - left) mod 256 >= 128, so every tie
keeps the lower state. The spread of the metrics stays under 128, which makes this the same result as
the model's scan from state 0 with a strictly-better rule.

Survivor memory
---------------

surv_ram holds one survivor word a step, bit n for state n.

=============  =====================================  ==========================================
region         address                                contents
=============  =====================================  ==========================================
working        in-symbol step 0 to steps - 1          the current symbol
tail           128 + 32 c + (absolute step mod 32)    the newest steps of channel c before it
=============  =====================================  ==========================================

The absolute step counts from the first step of the PHR, and again from the first PSDU step. For each
channel the decoder keeps in flops the absolute step of the next symbol's first step, modulo 32, and the
tail depth D (0 to 32), the number of steps before the symbol whose words are in the tail region and
whose decisions are still tentative. A first job uses 0 for both.

Traceback
---------

A normal traceback starts from the best state at the symbol's last step. A terminated one
(``job_terminate``) starts from state 0 at ``job_terminate_step``, so it traces E = terminate step + 1
steps of the symbol instead of all of them. In both cases it then continues through the D tail steps.
With state(d) the traced state at depth d:

- state(0) is the start state, and state(d + 1) = {word(d)[state(d)], state(d)[5:1]}, where word(d) is
  the survivor word of the step at depth d.
- The decision of that step is state(d)[0]. There are E + D decisions.
- ``symbol_start_state`` is state(E), the state before the symbol's first step, and 0 on a first job,
  where the coder restarts from state 0 whatever the traced path says.

The decoder reads E + max(D - 1, 0) survivor words, one a cycle at consecutive known addresses. Each
word arrives two cycles after its read, and the 64-to-1 select and the state update fit in that cycle,
so the walk runs at one step a cycle behind a two-cycle fill.

Outputs
-------

The decisions go onto a 128-entry stack during the traceback and come off oldest first, one a cycle.

- Released bits. A normal job releases the E + D - 32 oldest decisions (none when E + D <= 32), which are
  those 32 or more steps deep. A terminated job releases all E + D. ``bit_valid`` carries one a cycle.
- Symbol bits. ``symbol_bit_valid`` carries the ``job_steps`` decisions of the symbol, oldest first,
  in the same cycles. A stack tap at entry D gives them. After a terminate step, pad steps give 0, as
  in the model.
- ``symbol_start_state`` is set during the traceback, before the first symbol bit, and holds until the
  next job's traceback.
- ``vit_done`` is a pulse two cycles after the last bit.

Both streams start in the same cycle and take max(released, ``job_steps``) cycles.

Tail copy
---------

After a normal job the newest min(32, steps) working words move to the tail region, two at a time in
the pattern read, read, write, write (each write uses the read data of two cycles before). The copy
takes 2 min(32, steps) cycles while the stack empties. At MCS3 the stack takes longer, at MCS0 to MCS2
the copy sets the length of the output phase. Then D becomes
min(32, E + D) and the absolute step advances by ``job_steps``. A terminated job skips the copy and sets
both to 0, since the next job of the channel is a first one.

Job sequence and cycle counts
-----------------------------

``vit_start`` is taken only when the decoder is idle. ``pair_ready`` is high from ``vit_start`` until all
``job_steps`` pairs are taken, whenever the one-pair buffer is free, so a pair may arrive during the
restore. A step starts as soon as its pair is there and the step before it has finished.

Measured in the unit bench, pairs ready at once, tail depth 32 before the job:

==================================  ==============  ==============
phase (cycles)                      ACS_UNITS 8     ACS_UNITS 16
==================================  ==============  ==============
restore                             10              10
96 steps                            769             385
save                                8               8
best-state search                   2               2
traceback (127 words)               130             130
output (96 bits, tail copy inside)  97              97
done                                1               1
``vit_start`` to ``vit_done``       1,018           634
==================================  ==============  ==============

Against the cycle budget of the specification, restore, steps and save take 787 cycles (budget 800),
and traceback with tail copy 230 (budget 200 to 240).

In general the traceback takes E + max(D - 1, 0) + 3 cycles, and the output phase one cycle more than
the largest of the released count, ``job_steps`` and, after a normal job, the 2 min(32, steps) cycles
of the tail copy. Other jobs measured at ``ACS_UNITS`` 8 (traceback + output):

=============================================  ============
job                                            cycles
=============================================  ============
first PHR symbol (E = 12, D = 0)               15 + 25
last PHR symbol (E = 12, D = 24)               38 + 37
MCS2, D = 32                                   82 + 65
last MCS3 symbol, terminate step 37, D = 32    72 + 97
=============================================  ============

The longest is the last MCS3 symbol terminated at step 95 with D = 32, which releases 128 bits in
130 + 129 cycles by the same rule.

Clock gating
------------

Three gates serve the datapath. The metric gate is open in restore shifts, step cycles and save
shifts, and every edge of it shifts the array and the survivor word. The stack gate is open for pushes
and pops. A job gate, open from ``vit_start`` until the job ends, serves the branch metrics, the
restore staging word, the traced state and ``symbol_start_state``. Counters, phase and the per-channel
flops run on the free clock.

Decisions beyond the specification
----------------------------------

- A terminated traceback starts at the terminate step, and the pad steps after it give symbol bits of
  0 (the model's rule for the re-encoder). This also saves up to 95 cycles on a short last symbol.
- ``symbol_start_state`` is 0 on a first job (the model's rule). Otherwise it is taken from the traced
  path.
- ``job_kind`` and ``pair_last`` only feed assertions (a job of kind LTF never starts the decoder, and
  ``pair_last`` comes with pair ``job_steps`` - 1). The decoder counts pairs against ``job_steps``.

Verification
------------

The unit bench ``tests/unit/vit_tb.sv`` codes random frames with the coder of the specification
(PHR of 36 steps, then a PSDU with its tail and pad), makes soft bits with errors, and runs the jobs of
two channels interleaved job by job. Pairs come after random delays and gaps. A reference decoder in the
bench, a whole trellis step at a time with the rules of this note, gives the expected released bits,
symbol bits and start states of every job.

- Frames at MCS0 to MCS3 with few low-confidence errors also check the symbol bits, the start states and
  each frame's released stream against the bits sent.
- Frames with errors at full confidence, up to 25% of the soft bits, make paths merge late and pad steps
  decode wrongly.
- Four PHRs whose first six steps carry chosen codewords make a path from a nonzero start state compete
  with the path from state 0. These codewords were found by a search with an independent model of the
  trellis, as patterns on which start metrics of 40 and 64 decode differently.
- Four cases of the reference model (mcs0_pad2, mcs3_pad2, mcs3_long, fade_mcs1), two channels at a
  time, check released bits, symbol bits, start states and the saved pm_ram words against the model.
  Their files ``tests/cases/unit/vit_CASE_*.hex`` are copies of ``build/model/vectors/CASE/vit_*.hex``
  as written by ``python3 model/make_vectors.py``.

Run from the repository root (``-GACS_UNITS=16`` for the other size)::

    mkdir -p build/unit
    verilator --binary --timing --assert -j 2 -CFLAGS -O0 -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style \
      -Mdir build/unit/vit --top-module vit_tb tests/unit/vit_tb.sv \
      rtl/geode_vit.sv rtl/geode_vit_metrics.sv rtl/geode_vit_best.sv rtl/geode_vit_decisions.sv \
      rtl/geode_sram_64x64.sv rtl/geode_sram_256x64.sv rtl/geode_clock_gate.sv \
      -v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
      -v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
      -v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
      -v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
      -v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
    build/unit/vit/Vvit_tb

It ran 236 jobs (42 with the check against the sent bits, 27 against the model) and checked 14,656 bits,
and printed UNIT PASS at both sizes in about 1 s after an 18 s build. Twelve copies of the unit, each with
one change, were run against it. Eleven of them made it fail, namely a tie going to the upper
predecessor, a wrong permutation, a best-state tie going to the higher state, a tail depth capped at
31, a terminated traceback from the best state, pad decisions passed on, release at depth 31, metrics
saved for channel 0, a tail copy to the wrong slot, start metrics of 40 and the symbol tap at entry 0.
The copy that takes the first symbol's start state from the traced path passed. A path from another
start state begins 64 behind every path from state 0 and gains at most 7 a disagreeing coded bit, and we
found no input on which that state is not 0, neither in a search over all codewords of the first six
steps nor in 12,600 clean sequences coded from nonzero start states.

Results
-------

Synthesis with yosys (slang front end, ``synth``, ``dfflibmap`` and ``abc`` to the slow Liberty, SRAMs as
black boxes). Timing with OpenROAD after a floorplan with the two macros, global placement at 60%
density and the resizer's buffering (``repair_design``), slow corner, ideal clock, inputs and outputs at
2 ns of the 8.333 ns period.

========================  =======================================  =======================================
item                      ACS_UNITS 8                              ACS_UNITS 16
========================  =======================================  =======================================
standard cells            4,063, of them 1,125 flops (512 in the   5,224, of them 1,188 flops
                          metric array, 128 in the stack)
buffers added             336                                      480
worst setup slack         2.23 ns                                  1.74 ns
worst path                ``acs_cycle`` through codeword select,   save word select through the first two
                          add, compare and select into a metric    compares of the best-state search
``verilator -Wall``       clean                                    clean
========================  =======================================  =======================================

The flops have no reset-less cell in the kit, so every datapath flop maps to ``sg13g2_dfrbpq_1`` with
its reset tied high.
