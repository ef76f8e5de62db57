r13 Whole run on the leaf-cluster tree, with scan_shift hold and margins in the route stage
===========================================================================================

The second layout that ``make final`` builds with no hand step, and the first that a whole run of the
sign-off command judged since r08. Synthesis, floorplan and placement are r12's (same inputs). The clock
tree stage ran at commit 220cb53 and the routing stage at commit 05bbb3b, which brought three
changes over r12:

- The rate select register is placed beside the clock muxes (clock tree stage).
- The repair after global routing works on slew and capacitance with 20% of margin.
- The closing repair also repairs hold in the scan_shift view on the routed design and checks
  setup in func_hi again afterwards.

No stage input changed after 05bbb3b, and the whole sign-off run and the own checks ran on the
database of that commit from commit e8d6a15 on.

Clock tree stage
----------------

The tree has 71 leaf clusters, 349 gate clones, 475 leaf nets, a trunk of two segments and five
arms at the top. Balance added 601 pad stages and left the leaves between 2.512 and 2.676 ns of
the flow's estimate against its 2.6 ns target. The scan_shift view found 436 hold misses and
inserted 620 buffers. The setup repair that followed started at -12.859 ns on the enables of the
gate clones, which the tree stage had just created without buffering, and ended at +0.009 ns.

Global and detailed routing
---------------------------

Global routing ended with no overflow, 21.53% usage and 6.35 m of routes. The repair with margins
found 101 slew, 47 fanout and 53 capacitance misses (r12 without margins: 51, 47 and 2) and
inserted 276 buffers in 178 nets. The setup repair ended at -0.008 ns (u_fft/lane_b), where r12
had -0.329 ns on the rate select path, so placing that register beside the muxes closed it.

The detailed router went from 39,725 violations to none in 3,531 s at 14 threads. Antenna repair
then ran its rounds, each routed clean.

Closing repair
--------------

The repair in the router's session read -2.297 ns of setup and -0.270 ns of hold at the slow
corner and -0.315 ns of hold at the fast corner. repair_design buffered or sized 205 nets, setup
reached +0.103 ns in the repair's view, hold +0.050 ns in func_hi, and the scan_shift view found 9
endpoints inside the 0.05 ns hold margin and inserted 9 buffers. One clock net had sinks over
120 ps of slew and got a sink buffer. 315 cells were new or resized.

The router's pass over the changes started at 11,880 violations, came to 44 after seven iterations,
and to none in its eighth, a stubborn tiles iteration. Two antenna rounds followed, also routed
clean. The route stage took 14,404 s in all, 4.0 hours, of which the pass over the repair's
changes, its antenna rounds and the last extraction took about an hour and a half.

The flow's own extraction after that pass read -2.011 ns of setup at the slow corner in its
two-corner func_hi view, against the repair's +0.103 ns, and the sign-off command read -0.492 ns on
the final database (below). The repair estimates the nets that it touches from their global routes,
and the worst paths in both views run through nets that are much longer once routed, or through
scan flops of the smallest size that drive long nets. Four of those nets, each from an o21ai_1 near
(1,900, 1,030) um to a load near (2,050, 925) um, about 240 um apart, are routed over 725 to 854 um.

Sign-off
--------

``signoff run --record -j 9`` on the final database, the whole run, in about 48 minutes beside the
own checks and the views. The pending list was empty for it, so every miss shows as a failure:

    SIGNOFF FAIL geode_rxbb (not signed off): 24 passed; failed: crossings, routing, drc, slack,
    electrical; not applicable: frozen, rebuilt, levels, faults, record

- Passed: lock, design, bench (16 of 16), coverage (99.3% of lines, 98.1% of branches), mutants
  (30 of 30 and 20 of 20), gatesim (18 of 18), size (146,517 cells, 73,674 logic cells), equiv, rtl
  (7 of 7, 37 of 34,425 compare points on 20,000 random cycles), structure, placement, macros, grid,
  antenna, power (35.88 mW on the workload), ir (0.156%, 1.88 mV), lvs (13 of 13), corners,
  parasitics, clocks, sdc, constrained, exceptions and goals.
- slack: 74 of 75 items. Every hold, recovery and removal item passes in every mode at every
  corner, scan_shift included, and func_lo meets setup. Setup in func_hi at the slow corner misses
  by 0.492 ns on 23 of 22,161 endpoints, 3.036 ns in all. The worst path runs from
  u_vit/metrics/metric[4][3] to u_vit/best/stage_best[9]. Its launching scan flop, of the smallest
  size, drives 166 fF with 1.05 ns, and a buf_1 and an o21ai_1 on nets of 183 and 56 fF add 1.93 ns,
  one of them on a net routed about three times its span. The next, -0.330 ns into
  u_fft/ring_count[5], starts at u_acq/acq_read_channel[1], a scan flop of the smallest size that
  drives 246 fF with 1.37 ns.
- clocks: 27 of 27 items, so the clock-pin slew and the port skew of scan_clk now pass.
- electrical: 1 of 28 items. In each mode, 16 slew, 12 capacitance and 9 fanout pins are over
  at the slow corner, and 1, 8 and 9 at the typical corner. The worst slew is u_ring_ctrl/ring3's
  write enable A_WEN, 1.212 ns against the SRAM's 0.595 ns, then _267880_/B1 at 2.988 ns, one of the
  nets routed three times its span. The capacitance misses are derotator registers (341.5 fF against
  300) and chest_ram outputs (84.4 fF against 64 at the typical corner). Nine leaf nets of the tree
  builder, clkbuf_0_clock_leaf_35_0 among them, put all 16 loads on one level below the leaf buffer,
  against the kit's fanout of 8. r10 had 139 slew and 87 capacitance pins over at the slow corner.
- routing: 5 of 9 items. Metal2 spacing has 13 markers, and the router's checker counts 17,219,
  1,620 and 428 minimum-area items on Metal2, Metal3 and Metal4. The same check on the database before the
  closing repair (5_2_route_unrepaired.odb, as variant probe, ``--only routing``) passes, so these
  items come from the router's pass over the repair's changes, which ended with no violation by the
  router's own count.
- drc: the kit's main rules give 2 markers of M2.a and 7 of M2.b, at the places of the Metal2
  spacing items of the routing check (104.7, 221.6 um and 501.2, 1,120.8 um among them). The extra
  rules were left out (decks.extra_rules = false, as a release of this size runs the deck), and
  density was not checked.
- crossings: 20 of 21 items. The entry that named rst_n into the mux legs in scan_shift matched
  nothing, since scan_shift now holds rst_n inactive, and the entry is gone. A run
  of crossings alone (``--only crossings``) then passes.

Worst paths
-----------

The worst setup and hold path of each mode and corner in the sign-off command's reports:

==========  ======  ======  ===========  ==========================================================
mode        corner  check   slack        path
==========  ======  ======  ===========  ==========================================================
func_hi     slow    setup   -0.492 ns    u_vit/metrics/metric[4][3] to u_vit/best/stage_best[9]
func_hi     slow    hold    +0.050 ns    u_chest/ram_write_data[52] to u_chest/chest_ram A_DIN
func_hi     typ     setup   +1.694 ns    u_sched/rate_select to u_rate_mux/leg0_sync0
func_hi     typ     hold    +0.065 ns    u_chest/ram_write_data[52] to u_chest/chest_ram A_DIN
func_hi     fast    setup   +2.403 ns    u_sched/rate_select to u_rate_mux/leg0_sync0
func_hi     fast    hold    +0.048 ns    u_chest/ram_write_data[52] to u_chest/chest_ram A_DIN
func_lo     slow    setup   +0.460 ns    u_sched/rate_select to u_rate_mux/leg0_sync0
func_lo     slow    hold    +0.050 ns    u_chest/ram_write_data[52] to u_chest/chest_ram A_DIN
func_lo     typ     setup   +1.696 ns    u_sched/rate_select to u_rate_mux/leg0_sync0
func_lo     typ     hold    +0.065 ns    u_chest/ram_write_data[52] to u_chest/chest_ram A_DIN
func_lo     fast    setup   +2.404 ns    u_sched/rate_select to u_rate_mux/leg0_sync0
func_lo     fast    hold    +0.048 ns    u_chest/ram_write_data[52] to u_chest/chest_ram A_DIN
scan_shift  slow    setup   +2.985 ns    u_rate_mux/leg0_sync1 to u_rate_mux/leg1_sync0
scan_shift  slow    hold    +0.050 ns    u_chest/ram_write_data[52] to u_chest/chest_ram A_DIN
scan_shift  typ     setup   +3.249 ns    u_rate_mux/leg0_sync1 to u_rate_mux/leg1_sync0
scan_shift  typ     hold    +0.065 ns    u_chest/ram_write_data[52] to u_chest/chest_ram A_DIN
scan_shift  fast    setup   +3.391 ns    u_rate_mux/leg0_sync1 to u_rate_mux/leg1_sync0
scan_shift  fast    hold    +0.008 ns    u_afe_fifo/overflow_gray[1] to its synchronizer's stage0
==========  ======  ======  ===========  ==========================================================

Clock tree on the routed design
-------------------------------

``make check-clock-tree`` on the final database, one session for each mode and corner, with
extracted parasitics:

==================  ==========  ==========  ================================================
mode, corner        skew        insertion   latest pin
==================  ==========  ==========  ================================================
func_hi slow        0.492 ns    2.893 ns    u_sched/job_window[19]
func_hi fast        0.384 ns    1.521 ns    u_vit/metrics/decisions[21]
func_lo slow        0.492 ns    2.890 ns    u_sched/job_window[19]
func_lo fast        0.384 ns    1.520 ns    u_vit/metrics/decisions[21]
scan_shift slow     0.499 ns    2.748 ns    u_sched/job_window[19]
scan_shift fast     0.425 ns    1.459 ns    u_vit/metrics/decisions[21]
==================  ==========  ==========  ================================================

Every mode and corner passes, against r10's 4.364 ns of insertion and 3.536 ns of skew. The
segments of the path to the latest pin, against the budget of the specification (Clock budget):

=======================  ===========  ===========  ==========
segment                  slow         fast         budget
=======================  ===========  ===========  ==========
rate and test muxes      0.358 ns     0.154 ns     0.30 ns
trunk                    0.471 ns     0.247 ns     0.30 ns
distribution             1.013 ns     0.621 ns     0.75 ns
tap buffer               0.282 ns     0.198 ns     0.15 ns
gate and leaf buffer     0.381 ns     0.171 ns     0.40 ns
below the leaf buffer    0.386 ns     0.129 ns     0.45 ns
total                    2.893 ns     1.521 ns     2.70 ns
=======================  ===========  ===========  ==========

The latest pin at slow has no pads. The trunk, the distribution and the tap take 0.57 ns more on
routed wires than their budget, which the flow's placement estimate did not show (1.840 ns in all
on r12's tree stage). The earliest pin in func_hi at slow, u_sched/abort_channel[0], arrives at
2.401 ns after 0.240 ns of pads. In scan_shift the afe side's registers are the earliest.

Own checks
----------

==========================  ===========  =====================================================
check                       result       figures
==========================  ===========  =====================================================
check-clock-tree            pass         above; self test passes
check-topmetal2             pass         self test passes
check-floorplan-final       pass         351 of 351 items, after the fix below
check-scan-flush            pass         8 chains, 1,314 to 1,315 flops, no bit wrong
check-four-state            pass         8,000 samples of 7 control outputs, 0 unknown
check-rate-switch           fail         pulses pass at both corners; channel 1's frame 33
                                         bits apart from the model at both corners
check-rate-switch-selftest  pass         67 of 74 pins show the cut pulse
views-readback              pass         16 of 16 checks on the views written from r13
==========================  ===========  =====================================================

The final floorplan check first failed on chains 2 and 4 to 7, which it lost at the first scan
flop that the closing repair had sized up to sdfrbpq_2 (35 flops). It now counts both sizes and
passes. Its trace of a synchronizer's second stage also follows delay cells now: with a delay cell
placed between the two stages of u_rate_active_sync on r10's database, the check as it was gives
r08's item (u_rate_active_sync/data_out a plain flop outside the synchronizers) word for word, and
the present one passes it, while a second stage fed from another register still fails. r08's
database was not kept, so that r08 had such a cell there is inferred, not read.

Rate switch
-----------

Both corners simulated 937.2 us. No phase at any of the 74 pins came out shorter than that pin's
steady state, and the switch took rate_low_active up 0.700 us (slow) and 0.660 us (fast) after the
request and down 0.580 us after it. Channels 0 and 1 each had 1,242 samples sent and written, with a
backlog of one word at most. The shortest phases against the specification's 4.17 ns:

=================================  ==================  ==================
pin                                slow high / low     fast high / low
=================================  ==================  ==================
u_rate_mux/merge Y                 4,160.7 / 4,172.3   4,165.2 / 4,167.8
mac_clk                            4,178.7 / 4,154.3   4,184.7 / 4,148.3
u_ring_ctrl/ring1/memory A_CLK     4,134.0 / 4,199.0   4,160.1 / 4,172.9
shortest at a tap flop             4,127.8 / 4,205.2   4,196.2 / 4,136.8
=================================  ==================  ==================

All figures are in ps. Every pin has a phase under 4.17 ns in steady func_hi, as on r10, but the
shortest phase at a flop rose from 3,982 ps to 4,128 ps at slow.

Channel 0's frame decoded as the model says, and channel 1's, carrying the same case, came out 33
bits apart at both corners, the same count as on r10 after the bench cases changed. Since the count
is the same at both corners and on two layouts, the miss does not look like a timing effect. The
only stimulus that changed between the passing and the failing r10 runs is the data of channels 2
and 3, which are disabled before the switch, so a state that those channels leave behind may reach
channel 1. This has not been tested, and no RTL simulation of the same sequence exists yet.

Next steps
----------

- Setup: size the launching scan flops up where they drive long nets, keep u_vit's metrics and
  best-state search in one region over the ACS channel, and give the closing repair a setup margin
  on the nets it reroutes.
- Electrical: buffer the SRAM write enable of ring3 and the chest_ram outputs at placement, and give
  the tree builder's level below each leaf buffer a fanout of 8.
- Routing: the routed database before the closing repair passes the routing check. Either move
  the repair ahead of detailed routing with margins, or find why the router's pass in the same
  session leaves minimum-area and Metal2 spacing items.
- Rate switch: simulate the same sequence on the RTL, to tell a design fault from a fault of the
  gate-level bench.
