r14 Wire estimates fitted to the design's extraction, and a router session that keeps its patches
==================================================================================================

The third layout that ``make final`` builds with no hand step. Synthesis and floorplan are r13's
(same inputs). Placement, the tree, global and detailed routing and the closing repair ran again,
since the estimate of every wire changed. The route stage ran at commit ae8a82f, after a first attempt at aecd946 that stopped (below), and
no stage input changed after it.

What r13 showed
---------------

Three faults of the flow, each read off r13's databases and logs:

- The kit's estimate file gives Metal5 0.086 fF/um. A least-squares fit of r13's extracted wire
  capacitance against each routed net's length on each layer gives 0.186 fF/um on Metal5, and
  0.150, 0.181 and 0.171 fF/um on Metal2, Metal3 and Metal4 against the file's 0.169, 0.183 and
  0.166. Nets that cross an SRAM band run round it on Metal5, and the repair before routing saw
  them at half their load. Four o21ai_1 nets of the decoder, about 240 um apart across pm_ram, have
  global routes of about 850 um round pm_ram's east end, 168 to 187 fF extracted, and 2.9 ns of
  slew at signoff.
- Sign-off's SPEF carries ``C_UNIT 1.12 PF`` at slow and ``0.88 PF`` at fast with ``R_UNIT 1 OHM``.
  The closing repair scaled resistance too, so it read -2.011 ns where sign-off read -0.492 ns, and
  it chased paths that sign-off passes.
- extract_parasitics reorders the routes of the session that runs it and drops the router's
  minimum-area patches. A DEF of r13's routed database written before an in-session extraction has
  142,354 RECT entries, and one written after it 189. The closing repair extracted in the router's
  session, so the final database lost those patches. This is where the 17,219 Metal2 minimum-area
  items of the routing check and the extra work of the router's pass over the repair came from.

Changes
-------

- flow/layer_rc.tcl holds the fitted capacitance per layer, scaled by 1.12 at slow and 0.88 at
  fast as sign-off does, and the via resistance per cut that sign-off extracts with. Every stage
  from placement on reads it. ``make calibrate-rc`` writes it from a routed database.
- The closing repair reads an extraction made in a session of its own, with the capacitance
  scaled as sign-off scales it, and runs only where the routed design misses.
- The tree builder's buffers with more than eight loads are split by position (7 buffers, 14 new
  ones).
- The repair may size scan flops up to sdfrbpq_2, and global routing repairs setup with 0.2 ns of
  margin.

Placement and clock tree
------------------------

The placement repair with the fitted values found 5 slew, 9 fanout and 107 capacitance misses and
inserted 164 buffers. The tree has 69 leaf clusters, 350 gate clones and 472 leaf nets. Its
estimate of the latest leaf rose from 2.676 ns in r13 to 2.841 ns, since the tree's wires now carry
the slow corner's capacitance, and 283 leaves stayed later than the 2.6 ns target. Balance added
214 pad stages against r13's 601.

Global and detailed routing
---------------------------

Global routing ended with no overflow, 21.67% usage and 6.38 m of routes. The repair found 194
slew, 50 fanout and 119 capacitance misses and inserted 437 buffers in 298 nets (r13: 101, 47 and
53, and 276 buffers). Setup started at -2.888 ns, where r13's estimate had shown -0.329 ns, and
ended at +0.102 ns with 31 endpoints inside the 0.2 ns margin. The detailed router went from
39,261 violations to none in about 45 minutes at 14 threads.

The first attempt stopped after detailed routing, when the closing repair's fanout count
(sta::max_fanout_violation_count) ended the session with a segmentation fault. The same call in a
session of its own on the same database returned 12. The repair now counts fanout in the database,
and the route stage ran again from global routing. On the database of the first attempt the
repair's view read -0.277 ns of setup at slow (u_fft/rotate_offset[4]), 10 slew, 2 capacitance and
12 fanout misses.

Closing repair
--------------

The route stage ran again from global routing, with the same results up to the closing repair.
The repair's view of the routed design found 27 misses: setup -0.277 ns at slow, and slew,
capacitance and fanout pins. repair_design found 20 slew, 12 fanout and 32 capacitance misses and
inserted 58 buffers in 63 nets. The setup repair took -0.277 ns to +0.100 ns with 11 cells sized up
and 2 buffers, and the hold repair in func_hi inserted 17 buffers, the worst at an SRAM data input
(-0.050 ns). No clock net needed a sink buffer. 128 cells were new or resized, against 315 in r13.

The router's pass over the changes started at 4,383 violations and ended with none in five
iterations, against 11,880 and a stubborn-tiles iteration in r13. Three antenna rounds followed (7,
1 and 0 nets). The repair's view on the final extraction read +0.054 ns of setup and +0.074 ns of
hold at slow, +0.052 ns of hold at fast, no capacitance miss, and one slew miss,
u_vit/pm_ram/memory/A_DIN[59] at 0.98 ns against 0.60 ns. The route stage took 8,860 s, against
14,404 s in r13, and the stages from placement to the final database 10,369 s (2.9 hours).

Sign-off
--------

``signoff run --record -j 9`` on the final database, the whole run, in 43 minutes beside the own
checks and the views, with the pending list emptied first:

    SIGNOFF FAIL geode_rxbb (not signed off): 28 passed; failed: electrical; not applicable: frozen,
    rebuilt, levels, faults, record

- slack: 75 of 75 items. Setup, hold, recovery and removal pass in every mode at every corner.
  func_hi at the slow corner meets setup by +0.054 ns, on u_vit/metrics/metric[0][2] to
  u_vit/best/stage_best[21], the path that missed by 0.492 ns in r13. The closing repair's own
  view read the same +0.054 ns.
- routing: 6 of 6 items. The minimum-area and Metal2 spacing items of r13 are gone.
- drc: 3 of 3 items, no marker of the kit's main rules. The extra rules were left out as before.
- clocks: 27 of 27 items, clock-pin slew 49.4 ps at the typical corner, and a clock_skew figure of
  2.701 ns, the command's own.
- electrical: 22 of 28 items. One pin is over in each mode at the slow and typical corners:
  u_vit/pm_ram/memory/A_DIN[59] at 0.982 ns against 0.595 ns at slow, and 0.588 ns against
  0.476 ns at typical. Its driver, fanout40726, a buf_1 that the closing repair inserted to split a
  fanout, stands below pm_ram at (2,137, 930) um and drives the macro's pin at (2,261, 1,013) um on
  its upper edge and four loads in the ACS channel above it, so its net runs round the macro. No capacitance or fanout pin
  is over. Sign-off counts antenna diodes as capacitance, not as fanout.
- Also passed: lock, design, bench (16 of 16), coverage (99.3% of lines, 98.1% of branches),
  mutants, size (146,517 cells, 73,674 logic cells), structure, placement, antenna, grid,
  crossings, macros, parasitics, corners, constrained, exceptions, sdc, power (34.53 mW on the
  workload), gatesim, equiv, ir (0.130%, 1.56 mV), lvs (13 of 13) and rtl (7 of 7).

runs/signoff.csv holds the recorded figures of this run.

Worst paths
-----------

The worst setup and hold path of each mode and corner in the sign-off command's reports:

==========  ======  ======  ===========  ==========================================================
mode        corner  check   slack        path
==========  ======  ======  ===========  ==========================================================
func_hi     slow    setup   +0.054 ns    u_vit/metrics/metric[0][2] to u_vit/best/stage_best[21]
func_hi     slow    hold    +0.075 ns    u_chest/ram_write_data[24] to u_chest/chest_ram A_DIN
func_hi     typ     setup   +1.802 ns    u_sched/rate_select to u_rate_mux/leg0_sync0
func_hi     typ     hold    +0.096 ns    u_chest/ram_write_data[20] to u_chest/chest_ram A_DIN
func_hi     fast    setup   +2.460 ns    u_sched/rate_select to u_rate_mux/leg0_sync0
func_hi     fast    hold    +0.052 ns    u_derot/branch0/y[4][11] to u_derot/branch0/x[3][13]
func_lo     slow    setup   +0.654 ns    u_sched/rate_select to u_rate_mux/leg0_sync0
func_lo     slow    hold    +0.075 ns    u_chest/ram_write_data[24] to u_chest/chest_ram A_DIN
func_lo     typ     setup   +1.794 ns    u_sched/rate_select to u_rate_mux/leg0_sync0
func_lo     typ     hold    +0.096 ns    u_chest/ram_write_data[20] to u_chest/chest_ram A_DIN
func_lo     fast    setup   +2.455 ns    u_sched/rate_select to u_rate_mux/leg0_sync0
func_lo     fast    hold    +0.052 ns    u_derot/branch0/y[4][11] to u_derot/branch0/x[3][13]
scan_shift  slow    setup   +3.008 ns    u_rate_mux/leg0_sync1 to u_rate_mux/leg1_sync0
scan_shift  slow    hold    +0.074 ns    u_chest/ram_write_data[24] to u_chest/chest_ram A_DIN
scan_shift  typ     setup   +3.261 ns    u_rate_mux/leg0_sync1 to u_rate_mux/leg1_sync0
scan_shift  typ     hold    +0.096 ns    u_chest/ram_write_data[20] to u_chest/chest_ram A_DIN
scan_shift  fast    setup   +3.397 ns    u_rate_mux/leg0_sync1 to u_rate_mux/leg1_sync0
scan_shift  fast    hold    +0.052 ns    u_derot/branch0/y[4][11] to u_derot/branch0/x[3][13]
==========  ======  ======  ===========  ==========================================================

Rate switch
-----------

``make check-rate-switch`` on the r14 netlist with its routed delays passed at both corners, in 2,087 s
of simulation at slow and 1,994 s at fast. Every sample sent on every channel was written (1,242
each, a backlog of one word at most), both frames decoded as the model says, and no phase at any
observed pin came out shorter during a switch than that pin's steady phase. The shortest phases in
ps, against the specification's 4.17 ns:

=================================  ==================  ==================
pin                                slow high / low     fast high / low
=================================  ==================  ==================
u_rate_mux/merge Y                 4,168.4 / 4,164.6   4,168.8 / 4,164.2
mac_clk                            4,199.6 / 4,133.4   4,186.0 / 4,147.0
u_ring_ctrl/ring1/memory A_CLK     4,135.8 / 4,197.2   4,160.8 / 4,172.2
shortest at a tap flop             4,119.2 (high)      4,136.1 (high)
=================================  ==================  ==================

rate_low_active rose 0.700 us (slow) and 0.660 us (fast) after the request down, and fell 0.640 us
and 0.580 us after the request up. The RTL run of the same sequence (``make check-rate-switch-rtl``)
and its self test passed at commit eeed361.

Next steps
----------

- The one slew pin: run repair_design again after the closing repair's hold and fanout buffers are
  placed, and keep the decoder's logic on one side of pm_ram (a placement region over the ACS
  channel), so that no repair buffer's net crosses the SRAM band.
- The tree's estimate at the slow corner now puts its latest leaf at 2.841 ns, over the 2.6 ns
  target. The target is to be set from the fitted estimate, and the routed insertion read against
  it in check-clock-tree.

Clock tree on the routed design
-------------------------------

``make check-clock-tree`` on the final database, one session for each mode and corner, with
extracted parasitics:

==================  ==========  ==========  ================================================
mode, corner        skew        insertion   latest pin
==================  ==========  ==========  ================================================
func_hi slow        0.496 ns    2.809 ns    u_sched/window[70]
func_hi fast        0.341 ns    1.445 ns    u_sched/window[70]
func_lo slow        0.496 ns    2.821 ns    u_sched/window[70]
func_lo fast        0.341 ns    1.449 ns    u_sched/window[70]
scan_shift slow     0.501 ns    2.653 ns    u_sched/window[70]
scan_shift fast     0.386 ns    1.379 ns    u_sched/window[70]
==================  ==========  ==========  ================================================

Every mode and corner passes its 0.6 ns of skew and 3.0 ns of insertion. The latest pin arrives
0.08 ns earlier than r13's at slow, although the tree's estimate put the latest leaf 0.17 ns later.
The final floorplan check passes 351 of 351 items, with 8 chains of 1,314 and 1,315 flops.

Own checks
----------

Every own check and its self test passed on r14: check-rate-switch (above), check-clock-tree (above),
check-topmetal2, check-floorplan-final, check-scan-flush and check-four-state. The views written
from r14 read back 16 of 16. runs/routed.png is r14's final layout.
