r16 Link quality, the function of release 1.1
==============================================

Release 1.1 adds a per-frame link quality indicator (LQI), which IEEE 802.15.4 asks of the PHY in its
section on the link quality indicator: an integer from 0x00 to 0xFF for every received frame, with at
least eight distinct values between the weakest and the strongest signal that the receiver decodes.
This record covers the function work up to the merge b5f6dba: the estimator in the model and its
sweep, the new cases, the bench against the 1.0 RTL, and the new RTL with bench, coverage, mutants
and the datapath comparison. The ECO that puts the unit into release 1.0's layout is recorded
separately.

Estimator and sweep
-------------------

The model takes the combined PHR pilots (Link quality). The noise term is the magnitude of the exact
difference of neighbouring pilots, each multiplied by its known value, so the common phase cancels
by construction. The signal term is the combiner's own pilot power. The estimate update's difference
at the pilot tones ran in the sweep only, as a comparison.

``python3 model/lqi_sweep.py`` at commit 8f9c935 ran 12,760 frames in 192 s with 3 workers and wrote
its table (LQI sweep). The grid is 0 to 40 dB in 1 dB steps, 16 CFO points over a full turn of the
lag-16 correlation angle (-39.06 to +39.06 kHz), and 8 seeds a point of MCS0 and of MCS3 frames over
a flat channel at an RMS of 2,048, with smaller grids at RMS 512 and 4,096.

- Every MCS0 frame decodes from 5 dB (71% of them at 3 dB). At 5 dB their LQI is 0 to 60, mean 27.0.
- MCS3 at 40 dB decoded 128 of 128 frames, all at 0xFF, and every frame reads 0xFF from 37 dB.
- From 5 to 40 dB the LQI takes 255 distinct values.
- The mean LQI is monotonic in SNR at 16 of 16 CFO points.
- The spread of the mean across CFO is that of the seeds: 7.3 and 6.5 counts at 10 and 30 dB,
  against a standard error of about 1.7.
- The mapping constants came out as OFFSET 400 and SCALE 0.

The update's difference was also monotonic at 16 of 16 CFO points and scattered less, about 6 counts
against 10. We kept the pilots anyway. Their difference is free of the common phase by construction,
while the update's difference carries any residual phase error of the loop, which stays small in
this model.

Cases
-----

``make cases`` at commit 958caaf added nine short frames from 4 to 38 dB at CFOs across the turn,
every MCS at least once, and wrote the model's LQI as the last line of every expect file. The 16
older cases came out identical apart from that line.

======  ===  ========  =========  =====
case    MCS  SNR (dB)  CFO (kHz)  LQI
======  ===  ========  =========  =====
lqi_04  0    4         -36        0x0A
lqi_08  1    8         +27        0x34
lqi_12  2    12        -18        0x67
lqi_16  3    16        +9         0x66
lqi_20  0    20        +38        0x91
lqi_24  1    24        -30        0xC4
lqi_28  2    28        +21        0xDA
lqi_32  3    32        -12        0xF8
lqi_38  3    38        -3         0xFF
======  ===  ========  =========  =====

lqi_16 reads one step below lqi_12. A single frame's LQI scatters by about 10 steps at one SNR, so
neighbouring levels can cross.

Bench on the 1.0 RTL
--------------------

The bench gained LINK_QUALITY checks after every frame and a tenth run, link_quality (commit
943eedd). With the cases of 958caaf and rtl/ of 87d23c0, ``signoff run signoff/geode_rxbb.toml
--only design,bench -j 3`` failed as it should::

    FAIL  bench        9 of 17 items passed
    fail run/test=workload: BENCH FAIL at 1535843000 ns: after a frame: LINK_QUALITY3 reads
         0x00000000, expected 0x0000009d
    fail run/test=single: BENCH FAIL at 1877840000 ns: after a frame: LINK_QUALITY0 reads
         0x00000000, expected 0x000000a8
    fail run/test=link_quality: BENCH FAIL at 1392841000 ns: after frames that ended with the
         register port idle: LINK_QUALITY0 reads 0x00000000, expected 0x0000000a

The eight runs with frames failed, each on a LINK_QUALITY read of 0. registers and overflow passed,
since they have no frames.

RTL
---

- 327cc5e: the five assertions of the deinterleaver and the Viterbi decoder that had no reset term
  are disabled during reset, since they fail from a random start.
- ea174c4: geode_lqi and its unit bench.
- 025142b: u_lqi in geode_rxbb. The combiner and the register unit expose their registers and gated
  clocks, and the LINK_QUALITY byte is ORed into the read word.
- 06fad19 and 4f179c9: the unit bench ends on UNIT PASS or UNIT FAIL, and an assertion helper runs
  on the free clock, so that a reset from time zero clears it.

The bench, coverage and mutants on the merged RTL::

    PASS  bench        17 of 17 items passed
    PASS  coverage     3 of 3 items passed
          pass lines 99.59 % (at least 90), 2427 of 2437 covered
          pass branches 98.838 % (at least 90), 1106 of 1119 covered
    PASS  mutants      2 of 2 items passed
          pass all 100 % (at least 85), 30 of 30 caught (4 others proved equivalent)
          pass control 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)

The ten runs took 33.1 s of simulation at a machine load of 9 to 12. The default draw holds one
geode_lqi mutant, a stuck select in the larger-part compare, which link_quality caught. The single
run's read in the cycle of the update returned the old value, 0x00 against the new 0xDA::

    LINK_QUALITY2 read in the cycle of its update returns the old value 0x00

rate_lo switches to 60 MHz inside the first PHR job, and both frames read the LQI that they read
without a switch (0x9D and 0xA8).

``make datapath`` compared every case through the whole block with the model, and ``make
datapath-selftest`` saw each of its model faults::

    compared 174 jobs, 33592 tones, 14304 soft, 149 phi, 18096 estimates, 3684 released, 24 frames,
    149 noise, 149 level, 24 link_quality, 25 register over 25 cases
    DATAPATH EQUAL
    model fault 'LQI offset one step too large': link_quality and register differ in 20 of 25 cases
    model fault 'LQI drop one bit too large': noise differ in 25 of 25 cases
    SELF TEST PASS

The lqi unit bench printed UNIT PASS after 6,000 jobs (Link quality, Verification).

======================================  ==========================  ==========================
item                                    1.0 RTL                     1.1 RTL (b5f6dba)
======================================  ==========================  ==========================
bench                                   9 of 17 items, 8 runs fail  17 of 17 items, 10 runs
LINK_QUALITY after a frame              reads 0                     the model's LQI
coverage, lines / branches              99.3% / 98.1% (r15)         99.59% / 98.84%
mutants, all / control                  30 of 30 / 20 of 20 (r15)   30 of 30 / 20 of 20
FIGURE loop_cycles                      2,428                       2,428
FIGURE hi_symbol_cycles                 8,428                       8,428
FIGURE lo_symbol_cycles                 4,383                       4,383
datapath, cases equal                   .                           25 of 25, 24 updates
======================================  ==========================  ==========================

The unit
--------

Synthesized alone, geode_lqi has 2,219 cells once the flow removes ABC's buffers (2,320 with them),
310 of them flops, against the few hundred cells first estimated. The exact 26-bit pilot differences need
them, and they stay exact so that the model and the RTL agree bit for bit. OpenSTA on the unit alone, without wires, gives a worst register path of
4.36 ns at the slow corner against the 8.333 ns period.

What failed or went unchecked
-----------------------------

- Extra mutant draws with ``--seed 2`` and ``--seed 3`` drew three geode_lqi mutants, and the bench
  caught all three. Those draws themselves missed the bar, 25 and 24 of 30 in all, with 17 of 20
  control each, and every survivor sits in a 1.0 unit. The bars apply to the default draw.
- A frequency-selective channel reads low, because the noise term holds the channel's change between
  neighbouring pilots. fade_mcs1 reads 0x02, and the same frame over a flat channel 0x30.
- At an RMS of 4,096 the first PHR symbol of a short frame clips at the bus. sat_mcs0 reads 0xB9, and
  the sweep's mean at that level reaches only 168 at 40 dB.
- gatesim, equiv, rtl and the layout checks did not run. They need the ECO's layout.
