Rate switch at gate level
=========================

The rate switch check simulates the final netlist with the delays of the routed layout through a
switch from clk_hi to clk_lo and back, while samples keep arriving on the two channels that stay up.
It shows the core clock pulses at the pins that the specification's pulse limit concerns, and that no
sample on those channels is lost. ``make check-rate-switch`` runs it at the slow and the fast corner
side by side, on ``$(FLOW_RESULTS)/6_final.odb``. ``make check-rate-switch-rtl`` runs the same
sequence on the RTL at zero delay, for the samples and the frames.

Delays
------

Each corner has an OpenROAD session of its own. It reads the final database with that corner's
standard-cell and SRAM Liberty, extracts the parasitics with the kit's rules, their capacitance
scaled by 1.12 at slow and 0.88 at fast as sign-off reads them, and writes an SDF file. No case analysis is set, so that both legs
of each clock mux keep their arcs.

Icarus reads an SDF file by searching the flat module for every entry. A first attempt with
``$sdf_annotate`` read about 6% of the r10 file in 26 minutes at 98,000 cells, so the check writes the
delays into a copy of the netlist instead.

- Each cell model of the kit is copied with its specify paths turned into parameters, one rise and one
  fall delay for each pair of input and output pins. Conditions are dropped, and an arc takes the
  largest of its conditional delays. The copies have a precision of 1 ps, since the kit's 10 ps would
  round every cell delay.
- Each instance gets its arc delays from the SDF file, the late value of each triple. A bus pin of an
  SRAM takes the largest delay of its bits.
- Each wire delay becomes a delayed assignment in front of the load pin. Wire delays to output ports
  are applied where the port is driven through an assignment (mac_clk is) and left out where a cell
  drives the port directly (47 data outputs).

Icarus runs no timing check, so a setup or hold violation shows only as a wrong value, never as an
unknown one. The check covers pulse widths and function with delays, and leaves setup and hold to the
timing sign-off.

Sequence
--------

The testbench reuses the channelizer, host and MAC models of the top-level testbench and the cases in
tests/cases. It is one run with five windows.

=======================  ===========================================================================
window                   what happens
=======================  ===========================================================================
func_hi before           reset and four channels enabled, each receiving a frame. Once STATUS shows
                         all four receiving, a rate_low request with four channels is refused (CTRL
                         keeps its value and EVENT.ctrl_refused is set), and channels 2 and 3 are
                         disabled.
switch down              CTRL = 0x103, STATUS polled until rate_low_active, EVENT.rate_switched
func_lo                  LTF and PHR jobs of channels 0 and 1 at 60 MHz
switch up                CTRL = 0x003, STATUS polled until rate_low_active falls
func_hi after            PSDU jobs, both frames delivered at the MAC
=======================  ===========================================================================

The channelizer model sends each of the four channels a word every 750 ns (4/3 MS/s) through the
whole run, channels 2 and 3 included. Channels 0 and 1 carry mcs3_pad2 (one PSDU symbol),
channel 2 carries ch0 and channel 3 carries ch2. The plusargs ``+stay0=``, ``+stay1=``, ``+drop2=`` and
``+drop3=`` name other cases, and ``+drop_idle`` sends channels 2 and 3 noise alone, so that they are
still searching when they are disabled and ABORT_COUNT stays 0.

The frames start 400 samples into their STF, so that the search begins with 240 STF samples left and
the simulated time stays under a millisecond. By the acquisition rules the coarse CFO is then summed
over at most about 150 plateau samples instead of about 550. Both channels carry the same case, so a frame delivered on the wrong
channel would pass.

Clock pins and the pass rule
----------------------------

A pulse meter records every high and low phase from the end of reset to the last frame at the MAC, at
these pins:

- the rate mux output (``u_rate_mux/merge``),
- mac_clk,
- the clock pin of the SRAM farthest from the test mux (``u_ring_ctrl/ring1/memory`` on r10),
- the clock pin of one flop below each of the 16 tap buffers, a free-running flop where the tap has
  one, and of those the one farthest from its tap buffer.

The phases inside both switch windows are printed one by one, and every window keeps its shortest and
longest high and low phase. The steady state of a pin is its shortest high and low phase in func_hi
outside the switches. A pin passes when no phase in any window is shorter than its steady state, with
1 ps of resolution, no value is unknown, and it has pulses in every window (a gated flop only outside
the switches). The shortest phase of each pin is also printed against the specification's 4.17 ns.

A 120 MHz clock at 50% duty has phases of 4.1665 ns, already 3.5 ps under 4.17 ns, and any shift of
the duty cycle along the clock path shortens one of them further. The check therefore judges what the
switch adds, and the results give the duty-cycle distortion apart.

Samples and frames
------------------

- The testbench counts the words of each channel at the afe_clk edge that takes them. After the bus
  stops and the FIFO drains, the sample count register of each ring must equal that number.
- The largest backlog between the bus and a ring is printed for each channel.
- OVERFLOW_COUNT is 0 and EVENT.overflow is clear at the end.
- Each frame on channels 0 and 1 arrives complete at the MAC with exactly the bytes that the
  reference model decodes from its case. The bits are compared one at a time, and an unknown bit
  counts as a difference. Channels 2 and 3 deliver nothing.
- FRAME_COUNT is 2, ABORT_COUNT 2, and HEADER_ERROR_COUNT, OVERRUN_COUNT and OUTPUT_STALL_COUNT 0.
- STATUS shows channels 0 and 1 receiving after each switch.

Every miss is a ``BENCH FAIL`` line and fails the check.

Self test
---------

``make check-rate-switch-selftest`` closes the clk_hi leg of the rate mux straight from its request, in
a copy of the netlist, through an inverter without delay. The leg then closes while clk_hi is high and
cuts that pulse short. The run is at the slow corner and stops after the switch down, and the check
must fail on a high phase at the rate mux output and at mac_clk.

Legs that overlap were not used as the self test. clk_lo rises with every other rising edge of
clk_hi, so the OR of the two clocks has phases of 12.5 ns and 4.17 ns, and the overlap shows only as a
runt as wide as the skew between the legs, which the delays of the following gates may swallow. We did
not run such a copy.

RTL run
-------

``make check-rate-switch-rtl`` builds the same testbench with the RTL of design.json, the kit's
behavioural SRAM models and the kit's cell models for the clock muxes and clock gates, in Verilator at
zero delay. The build defines ``RTL_RUN``, which reads the sample counts of the ring controller by
their RTL names and leaves out the pin probes. One build serves two runs, one from an all-zero start
and one from a random start (seed 1), in which every register that the reset does not set starts at a
random value. Verilator gives every word of one memory the same random value.
Each run must finish with no ``BENCH FAIL`` line, and the log repeats the gate-level check's lines
for STATUS, the switch times, the samples and the frames.

The pulse widths are printed by the meter but not judged. Without cell and wire delays every phase is
a whole number of half periods of clk_hi or clk_lo, so the pulse check stays with the gate-level run.

Two details of the build are not obvious.

- Verilator skips specify blocks, so the nets that drive the kit flops through their timing checks
  (``delayed_CLK``, ``delayed_RESET_B``) are never driven, and a kit flop with a reset stays in reset.
  The rate mux then never switches. The build uses a copy of the kit's cell models in which each such
  net is driven from its own pin.
- Five RTL assertions (two in the deinterleaver, three in the decoder) have no reset term. From
  random starts (seeds 1 and 3) two of the decoder's failed at the first clock edge in reset. The RTL
  build turns the assertions off until the first reset ends.

``make check-rate-switch-rtl-selftest`` runs the sequence twice with a bad input, from the all-zero
start. In the first run channel 1 expects byte 0 of its decoded PSDU inverted, and the check must fail
on exactly 8 bits of channel 1's frame with channel 0's frame exact. In the second run channel 1's case
lacks one sample of its first PHR symbol, and the check must fail on channel 1 with channel 0's frame
exact.

Icarus could not serve the RTL run. It does not parse the RTL's assertions with an implication
followed by a comparison, and with them removed it still stops at three array and structure
assignments in the decoder.

Results on r10
--------------

We ran ``make check-rate-switch`` at commit 79ce357 on the routed r10 database (commit bd79c6a). Both
corners passed. Each simulated 937.1 us, in 1,634 s at slow and 1,509 s at fast, with about 2 minutes
before each for the netlist, the extraction, the delays and the compile.

The switch added no phase shorter than the steady state at any of the 19 pins, at either corner. Every
shortest phase in the table comes from steady func_hi operation, and the switch windows only add the
gap, which is low and longer.

=================================  ==================  ==================  ==================
pin                                slow high / low     fast high / low     func_lo, slow
=================================  ==================  ==================  ==================
u_rate_mux/merge X                 4,209.0 / 4,124.0   4,184.6 / 4,148.4   8,373.9 / 8,292.1
mac_clk                            4,276.8 / 4,056.2   4,215.5 / 4,117.5   8,441.7 / 8,224.3
u_ring_ctrl/ring1/memory A_CLK     4,216.4 / 4,116.6   4,188.6 / 4,144.4   8,381.3 / 8,284.7
tap 0 flop, the widest spread      4,351.2 / 3,981.8   4,244.2 / 4,088.8   8,516.1 / 8,149.9
tap 15 flop, the narrowest         4,238.8 / 4,094.2   4,198.3 / 4,134.7   8,403.7 / 8,262.3
=================================  ==================  ==================  ==================

All figures are in ps. Against the specification's 4.17 ns, the low phase is shorter at every pin and
both corners, by 46 ps at the rate mux output and by up to 188 ps at a flop (tap 0, slow). This is the
duty-cycle distortion of the clock path from the clk_hi pin, which the switch does not change. The rate
mux output already shows 85 ps of it at slow, from the clk_hi input buffer and the mux cells, and the
tree adds up to 284 ps between the high and the low phase. The limit is therefore not met as written,
and the check does not claim it.

=====================================  ===================  ===================
item                                   slow                 fast
=====================================  ===================  ===================
samples sent and written               1,242 and 1,242      1,242 and 1,242
largest backlog, bus to ring           1 word               1 word
OVERFLOW_COUNT                         0                    0
frames on channels 0 and 1             11 bytes, 0 errors   11 bytes, 0 errors
request to rate_low_active, down       0.660 us             0.640 us
request to rate_low_active, up         0.560 us             0.580 us
=====================================  ===================  ===================

The request times include the register port's crossings. Neither switch met a job in flight on r10,
so the drain of a running job was not exercised, and STATUS.rate_switch_busy was never read high.

After main's cases were merged (commit 2dfc036), the slow corner ran again and failed. The pulses,
the sample counts and channel 0's frame came out as above, but channel 1 delivered mcs3_pad2 with 33
bits apart from the model's decode, where the run at 79ce357 had none. The only change of stimulus is
on the disabled channels 2 and 3, whose cases ch0 and ch2 were regenerated, so the error depends on
data. r10 misses setup at slow by up to 1.740 ns, and its worst path runs from
u_ring_ctrl/sample_count1 to u_sched/ready_flag[1], which serves channel 1. Icarus runs no timing
check, so such a miss shows only as wrong data. The fast corner was not run again at 2dfc036. The
cause turned out to be the bench's bit count under Icarus (see Channel 1's frame below).

``make check-rate-switch-selftest`` ran at commit 79ce357 on r10 and passed, in 438 s of simulation
for 208.4 us. The cut pulse reached the rate mux output as a high phase of 3,196.7 ps against 4,209.0 ps
in steady state, and mac_clk as 3,264.5 ps against 4,276.8 ps. 17 of the 19 pins failed. The farthest
SRAM and the gated flop of tap 15 passed, since their gates were closed at that cycle.

Results on r13
--------------

``make check-rate-switch`` ran on the final r13 database (layout commit 05bbb3b) at commit e8d6a15,
both corners side by side, each 937.2 us of simulation, in 2,153 s at slow and 2,079 s at fast. The switch added no phase
shorter than the steady state at any of the 74 pins, at either corner. The shortest phase at a tap
flop rose to 4,127.8 ps at slow and 4,136.8 ps at fast, against 3,981.8 and 4,088.8 ps on r10, with
the NAND-NAND muxes and the leaf-cluster tree. The other figures are in the r13 run record.

Channels 0 and 1 each had 1,242 samples sent and written, with a backlog of one word at most, and the
switch took rate_low_active up 0.700 us (slow) and 0.660 us (fast) after the request and down 0.580 us
after it. Channel 0's frame decoded as the model says. Channel 1's frame came out 33 bits apart from
the model at both corners, the same count as on r10 at slow after the cases changed, so the check
fails. A count that does not change between corners and layouts points away from timing.

The self test ran on r13 too and passed, with the cut pulse at 67 of the 74 pins.

Channel 1's frame
-----------------

The 33 bits came from the testbench, not from the design or the layout. The block delivered channel 1's
frame exactly as the model decodes it, and the bench miscounted the differing bits.

The frame check counted them as ``$countones(received ^ expected)`` for each byte. Icarus 13 computes
``$countones`` of an expression in a scratch word whose unused upper bits keep stale data from earlier
operations, so for an 8-bit operand the count depends on what the simulator computed before. A
standalone Icarus run gives 3 for ``$countones(x ^ y)`` with x and y both 8'h4b, where Verilator gives 0.
Two equal frames loaded from mcs3_pad2 into the MAC model and compared in Icarus came out 44 bits apart
on each channel. The stale bits follow the rest of the simulation, which is why the count moved when
the cases of the disabled channels changed and stayed put between corners.

We found it by narrowing the difference down from the RTL:

===========================================  ===================  ====================================
run                                          channel 1's frame    what it showed
===========================================  ===================  ====================================
RTL, Verilator, zero and random start        0 bits apart         the design and the model agree
RTL, channels 2 and 3 idle or swapped        0 bits apart         no state of channels 2 and 3
                                                                  reaches channel 1
RTL, channels 2 and 3 with older cases       0 bits apart         the same with ch0 and ch2 as they
                                                                  were before commit f730f7c
r13 netlist, Icarus, zero delay, old bench   33 bits apart        not a timing effect
r13 netlist against RTL, access traces       identical            all 33,986 SRAM accesses, the 260
                                                                  decoded bits into the header unit,
                                                                  and the 22 bytes at the MAC port
r13 netlist, Icarus, zero delay, new bench   0 bits apart         the count was the fault
===========================================  ===================  ====================================

In the trace comparison the netlist's accesses came up to 16 core cycles later than the RTL's, since
the crossings resolve differently at zero delay, but in the same order and with the same addresses and
data. The only read data that differed were 192 reads of ring words not yet written at the start of
the search, which are unknown in the netlist and zero in the RTL.

The bench now counts the differing bits of each byte one at a time, and counts an unknown bit as a
difference. The gate-level check's decision on the same stimulus changes with it, from a failure on
channel 1's frame to a pass, because the old count was wrong and the bytes were right. Nothing else
in the check changed. The four-state and scan flush benches use no ``$countones``.


Results on r13 with the bit count fixed
---------------------------------------

The gate-level check ran again on the final r13 database (layout commit 05bbb3b) at commit ccba9bb,
both corners side by side, each 937.2 us of simulation, in 1,927 s at slow and 1,777 s at fast, with
the extraction scaled as commit 0027ba3 reads it. Both corners passed. The switch added no phase
shorter than the steady state at any of the 74 pins, and both frames decoded as the model says.

====================================  ==================  ==================
item                                  slow                fast
====================================  ==================  ==================
samples sent and written, each        1,242 and 1,242     1,242 and 1,242
channel
largest backlog, bus to ring          1 word              1 word
frames on channels 0 and 1            11 bytes, 0 bits    11 bytes, 0 bits
                                      apart               apart
request to rate_low_active, down      0.700 us            0.660 us
request to rate_low_active, up        0.580 us            0.580 us
mac_clk high / low                    4,176.2 / 4,156.8   4,182.0 / 4,151.0
u_rate_mux/merge Y high / low         4,160.7 / 4,172.3   4,165.1 / 4,167.9
shortest at a tap flop                4,125.5 (high)      4,137.6 (low)
====================================  ==================  ==================

Phases are in ps. An earlier run at slow, at commit ca90219 with the extraction before 0027ba3
(resistance scaled as well), gave the same samples, frames and switch times, and the pulse figures of
the r13 run at e8d6a15.

``make check-rate-switch-rtl`` passed at commit 264979c in 29 s, 25 s of it for the Verilator build
and about 2 s of simulation for each start. Both starts gave 1,242 samples sent and written on every
channel, a backlog of one word at most, both frames 0 bits apart from the model, and rate_low_active
0.660 us after the request down and 0.620 us after the request up. ``make
check-rate-switch-rtl-selftest`` passed in 58 s. The flipped byte failed on exactly 8 bits of channel
1's frame, and the dropped sample cost channel 1 its frame through a header error (HEADER_ERROR_COUNT
1, ABORT_COUNT 3), with channel 0's frame exact in both runs.
