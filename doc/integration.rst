Geode-RXBB integration notes
============================

Geode-RXBB (block ``geode_rxbb``) is the two-antenna MR-OFDM receive baseband of the collector chip. It
is one flat hard block of 2,381.28 x 1,848.42 um in IHP SG13G2, with ten single-port SRAMs inside, a
supply ring and grid of its own, and every signal routed on Metal2 to Metal5. Samples enter on the west
edge, decoded bytes leave on the east edge, the register port sits on the south edge, and the clocks,
reset and scan pins stand together near the southwest corner.

These notes are for the chip's integration team. What the block does at its ports, its registers and
its resets is specified in the interface notes (Geode-RXBB interface, all sections), and these notes
refer to them rather than repeat them.

The notes describe release 1.1, which adds the link quality indicator (LINK_QUALITY0 to LINK_QUALITY3
at 0x14 to 0x17, interface notes, Registers) to release 1.0 by a functional ECO on 1.0's routed layout.
The ports, the pins and their order, the outline, the supply grid and the place of every 1.0 cell are
those of release 1.0, which sign-off's frozen check holds against 1.0's database. The ECO added 2,795
cells and 30 antenna diodes, resized one 1.0 cell, and routed 5,591 nets again, the 30 nets of the
clock trunk among them. Measured figures come from run r20, the layout of release 1.1, where the ECO
can have moved them. ``make signoff`` in a clean clone at commit 92a003b built it and the sign-off
command judged it SIGNOFF PASS, with 30 checks passed and the rest not applicable. Figures that the
ECO cannot move, such as the pins and the supply grid, still name r15, the layout of release 1.0
(commit f909fd5). The figures say which parasitics they rest on. A figure that only an earlier run
gives names that run (r10 is the layout of commit bd79c6a).

On r20 sign-off passes setup and hold in every mode at every corner (+0.017 ns of setup in func_hi
at the slow corner, on a path inside the link quality unit, and +0.033 ns of hold), slew,
capacitance and fanout at every pin, the routing check, LVS and the kit's DRC deck. The worst slew is
0.491 ns against 0.595 ns at the slow corner, at the pm_ram data input A_DIN[10], as in release 1.0.
The hand-off views in build/views are written from whichever layout the build holds. The open items
that matter at the chip level are named where they apply.

Release 1.2, which cuts the workload's power by a fifth on the same footprint, is not released yet.
Its first whole run (r23) keeps 1.1's outline and SRAM places, and its next run keeps 1.1's pins and
pin order too, so that a chip floorplan made for 1.1 takes 1.2 unchanged. Until release 1.2,
these notes and their figures stay those of release 1.1.

Pins
----

All 185 signal pins are 0.20 by 0.72 um, on Metal2 on the south edge and on Metal3 on the west and east
edges. The supplies are the block's TopMetal2 lines (see Power below).

=========  ===============  ====  =======  ==================================================================
side       interface        pins  layer    pins and their place along the edge (r15)
=========  ===============  ====  =======  ==================================================================
west       channelizer      69    Metal3   afe_data[63:0] and afe_chan[1:0] at y 1,539.3 to 1,702.3 um,
                                           afe_valid at 1,026.1, afe_clk at 991.6, afe_rst_n at 989.1
east       MAC stream       16    Metal3   upward from y 150.8 um at a 0.84 um pitch: mac_valid, mac_ready,
                                           mac_first, mac_last, mac_error, mac_chan[0:1], mac_data[0:3],
                                           mac_clk, mac_data[4:7], up to y 163.4 um
south      register port    78    Metal2   host_*, from x 400.8 to 1,090.1 um (host_clk at 1,075.7)
south      clocks, reset,   22    Metal2   eastward from x 273.1 um at a 0.96 um pitch: clk_hi, clk_lo,
           test                            scan_clk, rst_n, test_mode, scan_en, scan_in[0:7], scan_out[0:7],
                                           up to x 293.3 um
=========  ===============  ====  =======  ==================================================================

The pin script (flow/pins.tcl) fixes the regions and the order. The channelizer bus may stand anywhere
from 45% of the height up to 60 um below the north edge. The MAC stream keeps its order, with mac_clk in
the middle of the stream pins, between 150 um and 40% of the height on the east edge. The register port
stays between 400 um and 75% of the width on the south edge, and the clock, reset and scan group keeps
its order within 60 to 300 um of the southwest corner, beside both clock muxes inside. A later run
places the pins again inside these regions, so the chip's routing should take the positions from the
delivered LEF.

Clocks
------

=========  ===================  ================================  ==========  =======  ==================================
clock      pin                  source                            period      setup    clocks
                                                                  (ns)        unc.
=========  ===================  ================================  ==========  =======  ==================================
clk_hi     clk_hi               the chip's PLL                    8.333       0.25     the core in func_hi (120 MHz)
clk_lo     clk_lo               the chip's PLL, rising edges on   16.666      0.5      the core in func_lo (60 MHz)
                                every other clk_hi rising edge
scan_clk   scan_clk             the tester                        40.0        1.2      every register in scan_shift
afe_clk    afe_clk              the channelizer, asynchronous     31.25       0.9375   the input FIFO's write side
host_clk   host_clk             the register port's host,         20.0        0.6      the host side of the register port
                                asynchronous
mac_clk    mac_clk (output)     the core clock, forwarded         the mode's  as the   the MAC
                                                                  core clock  core
=========  ===================  ================================  ==========  =======  ==================================

Hold uncertainty is 0.05 ns on every clock. clk_hi and clk_lo meet in the glitch-free rate mux and
scan_clk joins through the test mux, both near the clock pins, and the mux output is the root of one
core tree (Geode-RXBB specification, Clocks, resets and scan). The specification's limits give clk_lo as
16.667 ns, and the constraints use 16.666 ns, exactly twice clk_hi, so that the timer finds a common
period for the paths between them.

Most port budgets below count from the mean clock arrival at the block's registers, measured from the
clock pin:

=======================  ========  ========  ========
clock in its mode (ns)   slow      typical   fast
=======================  ========  ========  ========
clk_hi in func_hi        2.501     1.636     1.142
clk_lo in func_lo        2.513     1.643     1.146
scan_clk in scan_shift   2.338     1.534     1.073
afe_clk in func_hi       1.355     0.870     0.589
host_clk in func_hi      1.239     0.786     0.521
=======================  ========  ========  ========

These figures are sign-off's, on its own extraction of r20 at each corner (the kit's rules with their
capacitance scaled by 1.12, 1.0 and 0.88). The core tree meets the specification's limits of 0.6 ns of skew and 3.0 ns of
insertion from the clock pins in every mode at both corners. The clock tree check on r20, with
extracted parasitics, measured these figures in ns:

============  ===================  ===================
mode          slow (skew, latest)  fast (skew, latest)
============  ===================  ===================
func_hi       0.461, 2.804         0.260, 1.415
func_lo       0.461, 2.816         0.260, 1.420
scan_shift    0.483, 2.648         0.329, 1.349
============  ===================  ===================

The latest sink is u_sched/window[70] at the slow corner and u_vit/metrics/metric[4][1] at the fast
corner, 0.184 ns inside the insertion limit in func_lo at the slow corner. The chip's clock tree should take the block's clock pins as sinks with the mean delays above and
no more than balance them. It cannot repair skew inside the block.

Port budgets
------------

Each mode's constraints (constraints/func_hi.sdc, func_lo.sdc and scan_shift.sdc) set these external
delays, in ns. An input's delay is the time that the chip takes from its reference edge to the pin, and
an output's delay is what the chip needs after the pin before its own capturing edge.

================================================  ======================  ==========  ==========  ==========
ports                                             reference edge          func_hi     func_lo     scan_shift
================================================  ======================  ==========  ==========  ==========
afe_valid, afe_chan, afe_data (in)                mean afe_clk arrival    1.0, 14.0   1.0, 14.0   0, 16.0
host_req, host_we, host_addr, host_wdata (in)     mean host_clk arrival   0, 9.0      0, 9.0      0, 16.0
host_ack, host_rdata, host_irq (out)              mean host_clk arrival   0, 9.0      0, 9.0      0, 16.0
mac_ready (in)                                    mac_clk at its pin      0, 3.334    0, 6.667    0, 16.0
mac_valid, mac_data, mac_chan, mac_first,         mac_clk at its pin      0, 3.334    0, 6.667    0, 16.0
mac_last, mac_error (out)
mac_clk (out)                                     mean core arrival       -3.334,     -6.667,     -16.0,
                                                                          3.334       6.667       16.0
rst_n, afe_rst_n, host_rst_n (in)                 mean core arrival       0, 3.334    0, 6.667    held high
scan_in (in)                                      mean core arrival       0, 3.334    0, 6.667    0, 16.0
scan_en, test_mode (in)                           static                  held low    held low    held high
scan_out (out)                                    mean core arrival       0, 3.334    0, 6.667    0, 16.0
================================================  ======================  ==========  ==========  ==========

Each cell gives the minimum and the maximum. In scan_shift every timed port is timed against the mean
scan_clk arrival, and mac_clk forwards scan_clk. The 40% budgets are 40% of the mode's core period, and
9 ns and the channelizer's 1 to 14 ns are the specification's own figures.

Outside these budgets the block assumes the following, in every mode.

- Every input, the clock pins among them, is driven as by an sg13g2_buf_4, and every output drives
  30 fF.
- The clock pins take ideal edges. Jitter and the chip's own skew between clk_hi and clk_lo must fit in
  the setup uncertainty above.
- afe_clk and host_clk need no relation to the core clocks. Their crossings are synchronized inside,
  and the constraints bound each crossing to one core period.
- The resets are asynchronous. Each reset path inside is bounded to one core period from the pin, the
  pin budget included, and has no hold relation to any clock.
- test_mode and scan_en are held low in operation, where the constraints treat them as constants.
  During a shift test_mode and scan_en are held high and the three resets inactive.
- The MAC is clocked from mac_clk as it leaves the pin, and samples the stream against nothing else.
  mac_clk itself stays within 40% of a core period of the core registers' mean clock arrival.

The SDC views do not carry the reference edges of the table. write_sdc drops the reference pins, so
in the views every port delay counts from the edge at the clock pin, and the two differ by the mean
arrival above at each port. Read back with the netlist and the slow SPEF view of r20, the func_hi view
gives -0.024 ns of setup slack at scan_out[4] (sign-off on its own extraction, +0.017 ns inside the
block) and -1.653 ns of hold slack at the input ports. The worst hold is at scan_in[4], whose
capturing register u_fft/fft_bank1/read_data[28] is clocked 2.60 ns after the edge at the pin.
The chip's constraints should therefore take the budgets from this table, not from the SDC views.

Reset and rate switch
---------------------

After power-up the chip holds rst_n, afe_rst_n and host_rst_n low for at least the minimum lengths of
the interface notes (Geode-RXBB interface, Resets), with clk_hi, clk_lo, afe_clk and host_clk running.
The minimums cover three cycles of the slowest clock that each reset clears and the input FIFO's release
handshake through both of its clocks, so the clocks must run for the whole of that time. The resets may
be released in any order, since each is synchronized in its own clock. The block then runs at 120 MHz
with every channel disabled, and the host programs it through the register port, last of all the
channel enables in CTRL.

A rate switch is a CTRL write, carried out by the block itself.

1. The host writes CTRL.rate_low high, with at most two channels enabled in the same value.
2. STATUS.rate_switch_busy rises. The scheduler lets the job in flight finish and starts no new one.
3. The rate mux stops the old clock and starts the new one. mac_clk stays low during the gap, which
   lasts well under a microsecond, and the switch makes no pulse shorter than those of steady
   operation.
4. STATUS.rate_low_active follows the new clock, EVENT.rate_switched is set, busy falls and jobs
   resume.

The switch back is the same write with rate_low low. A third channel may be enabled only once the block
is back at 120 MHz and no longer switching.

A CTRL write is judged as a whole. The block refuses one that would leave more than two channels
enabled while 60 MHz is requested, active or being switched to. CTRL then keeps its value and
EVENT.ctrl_refused is set, and host_irq rises if that event is enabled. The interface notes give the
rules for requests that meet a switch (Geode-RXBB interface, Meeting requests and Rate change).

For the chip this means three things.

- clk_hi and clk_lo must both run through every switch, since the glitch-free mux hands over on edges
  of both legs.
- The channelizer keeps sending. The input FIFO covers the gap, and there is no back-pressure.
- The MAC sees mac_clk pause low and then continue at the new rate. Its clocking must accept the pause.

The gate-level rate switch ran on the r20 netlist with the routed delays of the final database, at
the slow and the fast corner, with one switch in each direction, samples on all four channels and a
frame on each of channels 0 and 1. Each corner simulated 937.2 us. rate_low_active rose 0.700 us (slow)
and 0.660 us (fast) after the request and fell 0.640 us (slow) and 0.580 us (fast) after it. Each
channel had 1,242 samples sent and 1,242 written, with a backlog of one word at most. The shortest
phases, in ps:

===================  ==================  ==================
pin                  slow high / low     fast high / low
===================  ==================  ==================
mac_clk              4,192.9 / 4,140.1   4,185.4 / 4,147.6
u_rate_mux/merge Y   4,168.5 / 4,164.5   4,168.8 / 4,164.2
===================  ==================  ==================

No phase at any of the 72 clock pins observed came out shorter during a switch than in steady
operation. The tree's own duty-cycle distortion already makes one phase of most pins shorter than
4.17 ns in steady func_hi, so the check counts a pulse as short when it is shorter than that pin's
steady phase.

Every sample sent is written, and both frames decode as the model says at both corners. The same
sequence on the RTL, from an all-zero and from a random start, gives the same sample counts and
frames. Its switch takes 0.660 us down and 0.620 us up, and pulse widths are left to the gate-level
run. An earlier count of 33 bits apart on channel 1 came from the simulator's bit count in the
testbench, not from the block (the rate switch note, Channel 1's frame).

Power
-----

The block has one supply, VDD at a nominal 1.2 V, and its ground VSS. Both pins are the block's horizontal
TopMetal2 lines, which run across the block from x 3.16 to 2,378.12 um.

=====  =====  =========================================================================================
net    lines  shapes on TopMetal2 (r15)
=====  =====  =========================================================================================
VDD    25     23 straps 2.2 um wide, and the outer ring lines, 10 um wide, at y 5.02 and 1,833.4 um
VSS    26     24 straps 2.2 um wide, and the inner ring lines, 10 um wide, at y 20.02 and 1,818.4 um
              (from x 18.16 to 2,363.12 um)
=====  =====  =========================================================================================

The straps alternate between VDD and VSS every 37.8 um. Inside, TopMetal1 straps at a 75.6 um pitch
and the TopMetal1 ring lines join the TopMetal2 lines to the Metal1 rails, and Metal5 stripes every
16 um over each SRAM join its Metal4 supply pins to TopMetal1 (flow/pdn.tcl). TopMetal2 is the kit's
top layer, so the chip's grid meets the block on TopMetal2 only, either at the ends of these lines on
the west and east edges or with lines of the same net drawn over them.

The static IR drop of r20 is 0.130% on VDD (1.56 mV, worst at clkbuf_0_clock_free_17_0 near
x 1,492, y 1,239 um) and 0.127% on VSS (1.52 mV). Sign-off analysed the grid's own wires at 1.2 V with
the workload's power at the typical corner (34.77 mW in func_hi, about 29 mA, from activity without
cell delays and sign-off's own typical extraction), with an ideal supply over every TopMetal2 pin shape.
The drop itself is solved on the grid's wires, not on a SPEF. The SRAMs
enter as their LEF supply pins, so the drop inside them is not in it.

The specification's limit of 3% per rail covers the chip's whole drop, from the supplies to the cells,
and the levels' drops add. The block uses 0.130% on VDD and 0.127% on VSS, and leaves 2.870% (34.4 mV)
and 2.873% (34.5 mV) to the chip's grid, package and pads above the block's pins. The ideal supply
along the whole of each line is the optimistic part of the block's figure. Fed only at both ends, a
2.2 um strap of 2,375 um has about 15.7 ohm end to end, and with about 1.15 mA a line our arithmetic
adds some 2.3 mV at mid-block. That figure is not measured, and the chip's own analysis should take the
block's lines as they are fed.

Routing over the block
----------------------

The LEF view obstructs every layer from Metal1 to TopMetal2 over x 0 to 2,381.28 um and y 0 to
1,843.4 um (r15), so no chip wire crosses the block on any layer. The r15 layout routes no signal on
TopMetal1 or TopMetal2, and the block has no feedthroughs.

- The strip of 5.02 um along the north edge, above y 1,843.4 um, lies inside the outline but outside the
  obstruction. The chip must keep it clear as well. A TopMetal2 line there would run beside the 10 um
  VDD ring line closer than the 5 um of the kit's TM2.bR.
- The block's 10 um ring lines stand 5.02 um inside the north and south edges. A chip TopMetal2 line
  wider than 5 um that runs along those edges for over 50 um therefore meets TM2.bR only if it stays
  outside the outline.
- The signal pins are reached from outside the outline on their own layers.

Scan test
---------

The flow swaps every flop for an sg13g2_sdfrbpq_1 but the clock mux legs and the synchronizers' first
stages, and stitches 8 chains by placement, from scan_in[n] to scan_out[n].

=====  ======  =======  ===============================  ==================================  =====================
chain  length  lockups  first flop (from scan_in)        last flop (to scan_out)             clock roots, in order
=====  ======  =======  ===============================  ==================================  =====================
0      1,353   1        u_afe_fifo/overflow_gray[4]      u_fft/lane_a/gathered_i[1][12]      channelizer 568,
                                                                                             core 785
1      1,353   0        u_fft/lane_a/odd_q[0]            u_reenc/interleaved[188]            core 1,353
2      1,353   0        u_reenc/interleaved[152]         u_fft/lane_b/index[1]               core 1,353
3      1,353   0        u_fft/lane_b/held_i[3][14]       u_comb/operand[1][73]               core 1,353
4      1,353   0        u_fft/fft_bank1/read_data[28]    u_vit/metrics/metric[37][2]         core 1,353
5      1,353   0        u_vit/metrics/metric[19][2]      u_sched/window[54]                  core 1,353
6      1,353   0        u_sched/window[30]               u_acq/working_energy[0]             core 1,353
7      1,352   1        u_acq/work_a[1]                  u_regs/host_side/request_data[12]   core 1,305,
                                                                                             register port 47
=====  ======  =======  ===============================  ==================================  =====================

``make scan-table`` read every figure of the table from r20's final database (commit 92a003b) by
following each chain from scan_in[n] to scan_out[n] through its flops' scan inputs, its lockup latch
and the buffers and delay cells between them, and by tracing each flop's clock back through buffers,
inverters and clock gates to its root, as the scan stitching does. The core root is the test mux
output u_test_mux/merge, the channelizer root the channelizer side's test mux u_afe_clock_mux/mux,
and the register port root the register port side's test mux u_host_clock_mux/mux. The 10,823 scan
flops split into 10,208 on the core clock, 568 behind the channelizer side's mux and 47 behind the
register port side's mux. The ECO put the link quality unit's 310 flops into the chains between
1.0's flops, so every chain keeps its first and last flop of release 1.0 (1,314 flops on seven
chains and 1,315 on chain 7 there). The flops' names in the netlist carry the suffix that synthesis
appends to the RTL name (for example ``$_DFFE_PP_``), and the table leaves it out.

A lockup latch (sg13g2_dllrq_1) holds the bit where a chain passes from one clock root to another,
which happens once on chain 0 and once on chain 7. Chain 7 ends on u_regs/host_side/request_data[12],
so scan_out[7] also follows that register in operation, where nothing reads it.

The test runs in scan_shift under these conditions.

- test_mode is high for the whole test. It bypasses the reset synchronizers, moves the core to scan_clk
  through the test mux, and puts the channelizer and register port sides on taps of the core tree.
- clk_hi and clk_lo run while test_mode rises and rst_n is released, since the test mux hands over
  from its clk_hi leg to scan_clk through the leg synchronizers, and the rate mux keeps running on them.
- The tester holds test_mode and scan_en high and the three resets inactive during a shift, which runs
  on scan_clk at 25 MHz, and it changes them only while scan_clk is stopped (Geode-RXBB specification,
  Clocks, resets and scan).

The scan flush on the r20 final netlist, in simulation without delays, shifted every chain in its
length (1,352 or 1,353 cycles) with 0 of 1,417 bits wrong in each chain. It raised scan_en 8 scan_clk
cycles after the reset release with scan_clk running, which a simulation without delays allows, and
changed scan_in and sampled scan_out at the falling edge of scan_clk. The constraints time the shift
only, and neither capture nor reset recovery.

On r20 the shift meets setup and hold at every corner, on sign-off's own extraction. The worst setup
slack is 3.008 ns at the slow corner, and the worst hold slack is 0.033 ns at the slow corner and
0.039 ns at the fast corner. The constraints hold the resets inactive in scan_shift, so recovery is
not timed there.

Views
-----

``make views`` writes the views from the final database into build/views. One session for each mode and
corner writes its Liberty view, since a session with several corners would give the fast view the slow
corner's clock-to-output times.

==================  ===========================  ===========  ==========  ========================================
view                file                         modes        corners     notes
==================  ===========================  ===========  ==========  ========================================
layout              geode_rxbb.gds               all          all         the kit's cell and SRAM layouts merged
abstract            geode_rxbb.lef               all          all         pins, and obstructions on every layer
netlist             geode_rxbb.v                 all          all         without fill and tap cells
constraints         geode_rxbb_MODE.sdc          one each     all         written with the tree built
parasitics          geode_rxbb_CORNER.spef       all          one each    estimate near the SRAMs
timing              geode_rxbb_MODE_CORNER.lib   one each     one each    estimate near the SRAMs
==================  ===========================  ===========  ==========  ========================================

=======  ====================================  ================================  ================
corner   standard cells                        SRAMs                             capacitance scale
=======  ====================================  ================================  ================
slow     sg13g2_stdcell_slow_1p08V_125C        RM_IHPSG13_1P_*_slow_1p08V_125C   1.12
typ      sg13g2_stdcell_typ_1p20V_25C          RM_IHPSG13_1P_*_typ_1p20V_25C     1.0
fast     sg13g2_stdcell_fast_1p32V_m40C        RM_IHPSG13_1P_*_fast_1p32V_m55C   0.88
=======  ====================================  ================================  ================

Sign-off times each of func_hi, func_lo and scan_shift at all three corners. The typical corner also
serves power and clock slew.

SRAM models
~~~~~~~~~~~

The block uses four of the kit's single-port macros, RM_IHPSG13_1P_512x64, 256x32, 256x64 and 64x64
(each _c2_bm_bist). For each the kit holds Liberty at slow (1.08 V, 125 C), typical (1.20 V, 25 C) and
fast (1.32 V, -55 C), a LEF abstract, a full GDS layout, a CDL netlist and a Verilog model. None of its
timing is typical-only. What rests on an abstract follows.

- The extraction sees each SRAM as its LEF abstract only. The coupling of the block's wires to the SRAMs'
  own metal is therefore left out, and the SPEF views and the Liberty views timed over them are
  estimates near the SRAMs.
- The fast views pair the SRAMs at -55 C with the cells at -40 C, as the kit characterises them.
- The IR drop figure stops at the SRAMs' LEF supply pins.
- The GDS view carries the kit's full SRAM layouts. LVS and the DRC deck on r20 took the SRAMs as
  black boxes, so the layout is checked outside them only. The deck ran the kit's main rules and left
  no marker. Its extra rules ran once on the same GDS (run r21) and left no marker either.
- The block carries fill cells but no Activ or metal fill. Alone it is below the kit's minimum
  densities (35% for Activ and Metal1 to Metal5, 25% for TopMetal1 and TopMetal2, and 25% of Metal1
  to Metal5 in every 800 um window), so the chip's fill has to cover it (run r21).
- The netlist names the SRAMs as the kit's cells, to be simulated with the kit's Verilog models.

flow/views.tcl writes this in a comment at the head of each view, where the format has one (every view
but the GDS).

Views read back
~~~~~~~~~~~~~~~

``make views-readback`` reads every view of build/views, as ``make views`` left them, once in a fresh
tool session, as a chip team would, and writes build/views_readback/report.txt. It fails on any warning
of a missing or unmatched object and on any session that does not finish.
``make views-readback-selftest`` plants four faults in a copy of the views (a LEF pin and a Liberty pin
renamed, an SDC view that names a port the netlist lacks and sources a file, a GDS without its 64x64
SRAM) and requires each to be reported.

- Each Liberty view, with the LEF and the mode's SDC view, in OpenROAD: a harness netlist instantiates
  the block with every pin on a port of its name, and the session compares the pins of the netlist, the
  LEF and the Liberty and times a few paths.
- Each SDC view in OpenSTA, against the final netlist with the cell and SRAM Liberty of one corner and
  the SPEF view of that corner (func_hi with slow, func_lo with typical, scan_shift with fast). It counts
  unconstrained endpoints and unannotated drivers.
- The GDS view in KLayout: its top cell, its extent against the LEF, and each SRAM placed as often as
  the netlist has it, with the geometry of the kit's layout.
- Each SDC view for any file that it names. The views name none, and sg13g2_buf_4 is the only library
  cell that they name.

The 18 views written from r20 by ``make views`` read back with no fault (16 of 16 checks).

==========================  ======  ==========================================================================
sessions                    result  figures and faults (r20 views)
==========================  ======  ==========================================================================
Liberty with LEF, 9         PASS    187 LEF pins, 187 Liberty pins and 185 netlist ports match. Worst slacks
                                    in the table below
netlist with SDC and SPEF,  PASS    0 unconstrained endpoints, 0 drivers with loads unannotated or annotated
3                                   in part, 811 drivers without loads
GDS, 1                      PASS    top cell geode_rxbb, 392 cells, extent equal to the LEF, SRAMs placed 5,
                                    3, 1 and 1 times with the kit's geometry
SDC files, 3                PASS    no file named
==========================  ======  ==========================================================================

Two changes to flow/views.tcl came from the read-back of r10's views, where the Liberty and the netlist
sessions failed. The netlist keeps the antenna diodes (239 on r15), because r10's netlist left out the
231 whose pins the SPEF views load. Each timing model gives mac_clk one combinational arc from the mode's
core clock (clk_hi, clk_lo or scan_clk), built from the model's arcs for the two edges of that clock, so
that a mac_clk generated at the chip follows the forwarded clock's insertion delay, 1.86 ns from clk_hi
at the slow corner in the harness on r15. r10's models gave mac_clk arcs to itself only (STA-1212), and
a generated mac_clk found no path from its master (STA-1062). The SDC views are also written before the
models' settings, since r10's SDC views carried a source latency of zero on every clock, which for
mac_clk hid that insertion from the MAC budgets.

In the harness the r20 models give these worst slacks at the ports, under the SDC views' port delays
and so subject to the difference of Port budgets above.

===========  ==========================  ==========================  ==========================
mode         slow (setup, hold ns)       typical                     fast
===========  ==========================  ==========================  ==========================
func_hi      -0.036, -1.514              1.699, -1.093               2.689, -0.833
func_lo      4.699, -1.528               6.440, -1.102               7.434, -0.839
scan_shift   18.174, -1.714              19.847, -1.151              20.805, -0.828
===========  ==========================  ==========================  ==========================

The worst setup path in func_hi at the slow corner runs from clk_hi to scan_out[4], and the two worst
hold paths start at scan_in[4] and scan_in[1], all ports whose budgets count from the mean core clock
arrival in the sign-off constraints. The 811 drivers without loads have nothing to annotate. Every
view but the GDS carries its head comment, and no reader warned of one.

The read-back leaves these open, and the chip team should know them.

- The Liberty views carry VDD and VSS as plain input pins, where the LEF has them as supply pins.
- The nine host_rdata bits that are constant zero (16, 18, 19, 21, 23, 27, 28, 29 and 31) have no
  arcs in the models and read as unconstrained at the chip.
- The SDC views count the port delays from the clock pins (Port budgets, above).
- The GDS view draws each shape of a subcell that the four SRAM files share once for each file, up to
  four times, from the merge of their layouts. The geometry equals the kit's, and the file is larger
  for it (20.5 million shapes in the flattened 512x64 against the kit's 5.1 million).
