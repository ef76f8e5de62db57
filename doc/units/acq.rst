Acquisition
===========

The acquisition engine (``geode_acq``) searches every channel whose channel_search bit is high for
the short preamble. One shared datapath processes one sample at a time. It reads the two delayed
samples from the channel's ring, forms twelve product terms with one pair of 10x10 multipliers,
updates the channel's P and R, and runs the plateau test. The per-channel state is in flops. A
bit-serial CORDIC turns the plateau sum of a detected channel into the coarse increment.

Ports
-----

===================  ===  ====  ============================================================
port                 dir  bits  use
===================  ===  ====  ============================================================
``new_sample_*``      in   .     the sample written into a ring in this cycle (ring controller)
acq_read_request     out  1     from a register, held until granted
acq_read_channel     out  2     from a register
acq_read_address     out  9     from a register, n - 16 then n - 32, modulo 512
acq_read_grant       in   1
acq_read_valid       in   1     ring data, two cycles after each grant
acq_read_data        in   64
channel_search       in   4     level from the scheduler
energy_floor         in   16    register ENERGY_FLOOR
detect_valid         out  1     pulse
detect_channel       out  2
detect_ltf_start     out  24    T = n_f - 2
detect_increment     out  21    two's complement, 2^-24 turn a sample
===================  ===  ====  ============================================================

Arithmetic
----------

Every part of a sample is reduced to 10 bits, ``min(511, max(-511, (x + 32) >>> 6))``. A new sample
is reduced as it arrives and kept in its channel's slot. A slot holds the channel's two newest
samples (40 bits each) and the 24-bit index of the newer one, since the two are consecutive. The delayed
samples u = r(n - 16) and v = r(n - 32) are reduced as they come from the ring.

Each term is ``a1 b1 + a2 b2`` or ``a1 b1 - a2 b2`` of 10-bit operands, 19-bit products and a 20-bit
term, added into one of three sums. Branch 0 comes before branch 1 in each pair.

=======  =====================================  ============  ==========
terms    value                                  into          operands
=======  =====================================  ============  ==========
0, 2     u_re r_re + u_im r_im                  P_re          u, r(n)
1, 3     u_re r_im - u_im r_re                  P_im          u, r(n)
4, 6     u_re (-v_re) + u_im (-v_im)            P_re          u, v
5, 7     u_re v_im - u_im v_re                  P_im          u, v
8, 10    u_re u_re + u_im u_im                  R             u
9, 11    (-v_re) v_re + (-v_im) v_im            R             v
=======  =====================================  ============  ==========

The sums of the sample in flight build up in working registers of 25 bits. The first term into
each sum (terms 0, 1 and 8) starts from the channel's stored value, and the last term writes all
three back. P_re and P_im are stored in 25 bits two's complement and R in 24 bits unsigned. The
additions wrap between terms, and the value after the last term is the exact window sum, which
always fits (at most 16,711,744 in magnitude).

A search starts in the cycle in which channel_search rises, and s0 is the channel's first sample
written from that cycle on. For the k-th sample of the search (k = 0 for s0), u is taken as zero while
k < 16 and v while k < 32, so P and R are the window sums of the samples seen. The channel's stored
sums are not cleared for this. The first sample of a search starts its sums from zero instead.

Detection
---------

From k = 31 on, each sample runs these steps on its final P and R.

1. ``|P_re|`` and ``|P_im|``, and a copy of P.
2. The larger part L and half the smaller, ``S >> 1``.
3. ``mag = L + (S >> 1)`` and ``3 R``.
4. ``plateau = 2 mag >= R && R >= energy_floor`` and ``peak = 4 mag >= 3 R``.
5. The decision. An unarmed channel counts consecutive plateau samples and is armed by the 64th.
   An armed channel with plateau and peak adds P into its plateau sum P_s. An armed channel without
   plateau has its fall at this sample n_f. It stops, and T = n_f - 2 waits in its slot index for
   the report.

P_s has 36 bits a part, two's complement, added as two 18-bit halves in the decision step and the
next one. It wraps after about 2,000 samples of full-scale P. An STF adds at most about 550. A
channel with nothing summed reports an increment of 0.

Coarse increment
----------------

The CORDIC works in vectoring mode on P_s with 16 iterations and four guard bits, exactly as in the
reference model's angle().

1. If P_s is zero or nothing was summed, the angle is 0.
2. x = P_s_re << 4 and y = P_s_im << 4, in 42 bits. If P_s_re < 0, both are negated and z starts at
   2^23, otherwise at 0.
3. For i = 0 to 15: if y >= 0, ``x += y >>> i``, ``y -= x >>> i`` (old x) and ``z += atan_i``,
   otherwise the opposite signs. ``atan_i = round(atan(2^-i) 2^24 / (2 pi))``, from 2,097,152 down
   to 81. z is 24 bits and wraps.
4. ``increment = (8 - z) >>> 4`` with z as a signed 24-bit value. It lies within -2^19 + 1 and
   2^19, so the 21-bit saturation never acts.

x and y never overflow 42 bits, so the result is that of the unbounded integer arithmetic. The
datapath is bit-serial: x, y and z are shift registers that rotate least significant bit first
through one full adder each, and the term x >>> i is read at tap i of the rotating register, with
the sign held once the tap passes the old bits. A step takes 42 cycles, the negation pass 42 more.
Detected channels wait for the CORDIC in channel order.

Schedule
--------

When the sequencer is free it picks the oldest waiting sample of the first channel with one, counting
on from the channel picked last (0, 1, 2, 3, 0, ...). With the pick in cycle 0 and no wait for the
writer:

==============================================  =========
event                                           cycle
==============================================  =========
read n - 16 granted                             1
read n - 32 granted                             2
terms 0 to 11 issued                            4 to 15
next sample picked                              15
last term added, sums written back              18
detection steps 1 to 5                          19 to 23
high half of P_s written                        24
detect_valid, one channel waiting               about 700 after the decision
==============================================  =========

A term passes an operand register, a product register and a term register before it is added.

The channelizer sends one word of each channel in every period of 24 afe_clk cycles (750 ns), at
any place in the period, so two words of a channel can come one afe_clk cycle apart. We bound the
wait as follows.

- A pick takes 15 cycles, or 16 when the writer takes the channel's ring in the cycle of the first
  read. The second read has three cycles of slack, and no pick meets two writes of its ring.
- From the moment a sample is the oldest waiting one of its channel, the pick in progress and at
  most one sample of each other searching channel go before it, since the turn passes every other
  channel once. Its wait is at most one pick per searching channel.
- A sample of period k is therefore picked within that wait after the start of period k + 1. By
  then it is the oldest of its channel, because the sample of period k - 1 was picked within the
  same wait after the start of period k. The channel's sample of period k + 2 comes a whole period
  after the start of period k + 1 at the earliest, so no more than two samples of a channel ever
  wait, and the slot holds both.

============================  =========  ==========  ======================  ===========
mode                          period     pick        longest wait as oldest  margin
============================  =========  ==========  ======================  ===========
func_hi, 4 searching          90 cycles  15 or 16    64 cycles (533 ns)      26 cycles
func_lo, 2 searching          45 cycles  15 or 16    32 cycles (533 ns)      13 cycles
============================  =========  ==========  ======================  ===========

The margin is 217 ns in both modes. It covers the input FIFO, which places a word's arrival within
one core cycle, and the clock gap of a rate switch, during which at most two channels are enabled.
The LTF job's window completes 311 samples after T, so the detection latency (2,586 cycles at most
in the testbench, with four channels waiting for the CORDIC) takes a small part of that time.

Special cases
-------------

- A channel whose channel_search is low takes no samples, and its work in flight is dropped at
  every stage. A detected channel stops in the same way until the scheduler clears and sets its bit
  again. The report is dropped if the bit falls before it leaves.
- A sample that finds two samples of its channel still waiting restarts that channel's search in
  the next cycle, with itself as s0, because a lost sample would leave P and R wrong. By the
  schedule above the bus never causes this. Only samples of one channel that come faster than the
  bus allows can.
- A sample that arrives in the cycle in which its channel's older sample is picked joins the slot
  after the pick, so it restarts nothing. The picked sample goes on with its own index, and each
  sample enters P and R once. Two words of one channel that the FIFO delivers in consecutive cycles
  to an idle engine, as after a hold of the core clock, meet in this way.
- energy_floor is read in detection step 4.

Clock gates
-----------

Twenty-five clock gates cover the datapath registers: the four slots' newer samples with their
indexes, the four slots' older samples, the four stored sums, the four plateau sums, the picked
sample, the two delayed samples, the term pipeline with the working sums, the tail registers, the P
copy, the low halves of the plateau sum, the detection work registers and the CORDIC.
Each opens only in the cycles that load its registers. The control registers run on the free
clock.

Results
-------

=======================================  ===========================================================
check                                    result
=======================================  ===========================================================
``verilator --lint-only -Wall``          clean
yosys, slow Liberty                      7,974 cells, 1,804 flops, 25 clock gates
OpenSTA at 8.333 ns, slow                +1.72 ns worst setup slack, after ABC buffering and sizing,
                                         measured with one sample a slot
acq_tb                                   UNIT PASS
acq_burst_tb                             UNIT PASS, every frame found in all eight runs
=======================================  ===========================================================

The two multipliers take about 1,250 cells. With yosys's ``synth -booth`` a 10x10 multiplier maps to
397 cells instead of 622.

The testbench (tests/unit/acq_tb.sv) runs the real ring controller with random FFT reads beside the
engine. It checks every detection exactly against a reference of the rules above, written in the
testbench, and against ideal values for its synthetic frames.

- Four channels at a sample every 90 cycles, arriving within a few cycles of each other in a
  shuffled order, each with two frames of a 40-period synthetic STF followed by a non-periodic body,
  with CFOs of -25 to +12 kHz, RMS of 512 to 4,096 and SNRs of 10 to 20 dB. The scheduler's part
  clears and sets the bit after each detection.
- Two channels at a sample every 45 cycles, with a search restarted by the scheduler inside an STF,
  a burst of three samples that restarts a search once, and an energy floor that keeps the second
  frames from being detected.
- The 15 test cases of tests/cases, four channels at a time, compared with the reference model's T
  and increment in tests/cases/unit/acq.txt. That file is a copy of build/model/vectors/acq.txt,
  written by ``python3 model/make_vectors.py``. All 15 match exactly.

A second bench (tests/unit/acq_burst_tb.sv) holds the engine to the channelizer bus rule that one
word of each channel may come anywhere within its 24 afe_clk cycles. It drives the input FIFO from a
32 MHz afe_clk at a random phase, with the real rings and the engine behind it, at a core clock of
8.333 ns and then 16.667 ns. Every channel carries the mcs3_pad2 case (MCS3, RMS 2,048, 20 dB SNR),
lines 0 to 1,199 twice, so that two sets of four aligned frames arrive. Each search starts before line
0, and the scheduler's part clears and sets the bit after each detection. Set k of a channel must be
detected at T equal to the index of its line 0, plus 1,200 k, plus the model's T in
tests/cases/unit/acq.txt, with the model's increment, which is what the arithmetic above gives on
those samples with no restart. Every word must also be written into its ring, with no FIFO drop.

========================  ======================================================================
placement                 word of channel c in each period of 24 afe_clk cycles
========================  ======================================================================
regular slots             cycle 3 + 6 c
eight-word bursts         cycle 20 + c in even periods, cycle c in odd periods
six-word bursts           cycles 8, 9, 22, 23 in even periods, cycle c in odd periods
jittered slots            cycle 3 + 6 c moved by -5 to +5 at random in every period, modulo 24
scattered words           any free cycle at random in every period
========================  ======================================================================

At 120 MHz all five run with four channels searching. At 60 MHz the regular slots, the eight-word
bursts and the scattered words run with channels 0 and 1 searching and all four channels on the bus.
The random draws come from the bench's own generator, seeded by ``+seed=N`` (1 if not given).

Both benches build from the repository root with the kit's cell and SRAM models::

    verilator --binary --timing -j 2 -DFUNCTIONAL --assert -CFLAGS -O0 -Wno-fatal -Wno-lint -Wno-style \
      -Mdir build/unit/acq --top-module acq_tb tests/unit/acq_tb.sv rtl/geode_acq.sv \
      rtl/geode_ring_ctrl.sv rtl/geode_clock_gate.sv rtl/geode_sram_512x64.sv \
      $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
      $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
      -v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
      -v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
    build/unit/acq/Vacq_tb +verilator+quiet

    verilator --binary --timing -j 2 -DFUNCTIONAL --assert -CFLAGS -O0 -Wno-fatal -Wno-lint -Wno-style \
      -Wno-SPECIFYIGN -Mdir build/unit/acq_burst --top-module acq_burst_tb tests/unit/acq_burst_tb.sv \
      rtl/geode_clock_gate.sv rtl/geode_synchronizer.sv rtl/geode_reset_synchronizer.sv \
      rtl/geode_afe_fifo.sv rtl/geode_sram_512x64.sv rtl/geode_ring_ctrl.sv rtl/geode_acq.sv \
      $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
      $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
      -v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
      -v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
    build/unit/acq_burst/Vacq_burst_tb +verilator+quiet

The worst errors against the ideal values were 4 samples for T (taken as the STF end plus 6, where
P falls to half of R with a random body) and 280 phase units (about 22 Hz) for the increment.
