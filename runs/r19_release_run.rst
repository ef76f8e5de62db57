r19 First whole sign-off run of release 1.1
============================================

Run r19 is the first ``make signoff`` of release 1.1. It ran in a clean clone of main on a new
machine, whose build folder started empty, and it ended with SIGNOFF FAIL on spacing faults beside
the clock trunk, which the ECO's router had not reported. Every other sign-off check passed,
[frozen] among them. The cause and its fix are below; run r20 takes the fix.

How it ran
----------

The clone's build folder was an empty folder under /var/cache at 09:26. The stages ran in that
folder at these commits, and make found every earlier stage current by content at the later ones:

======================  ========  =================================================================
stage                   commit    result
======================  ========  =================================================================
release-1.0             2554ea0   7,063 s, 6_final.odb and 6_final.v with r15's sha256
eco-patch, synth        b761267   the ECO's thread count raised from 6 to 12
insertion               09d7d78   200 s, as in r18
global route            09d7d78   292 s, as in r18
detailed route          09d7d78   2,191 s, then the closing repair stopped (below)
global route to final   695929a   216 s, 1,691 s, 868 s and 216 s
sign-off                695929a   SIGNOFF FAIL, 28 passed, failed routing and drc
======================  ========  =================================================================

Release 1.0 from an empty folder
--------------------------------

``make release-1.0`` rebuilt f909fd5 with the congestion-name patch in 7,063 s, alone on the
machine (netlist 99 s, floorplan 22 s, placement 209 s, detailed placement 63 s, clock tree 215 s,
route 6,114 s, final 334 s). Its 6_final.odb (69b73454...) and 6_final.v (b877bd80...) have r15's
sha256, as in r18, so 1.0 builds from its own commit on a second machine too. The closing repair of
the rebuild repeated r15's two rounds (eco_2 at +0.100 ns of setup at slow).

The closing repair stopped on unrouted nets
-------------------------------------------

At 09d7d78 the closing repair ended its first round with no miss and then stopped::

    [INFO FLW-0960] eco_1 slow: setup 0.005 ns, hold 0.029 ns
    [ERROR FLW-0982] The design has unrouted nets.

The detailed route stage's result already had 25 nets without a detailed route, each of them a
net that had gained an antenna diode. The antenna rounds routed the diodes and then gave those
nets a global route again, for the repair's estimates, and the incremental global route removed
their detailed routes. The first closing round routed them again with its own changes, but its own
antenna round left one more. Since 695929a the antenna rounds route the diode nets globally first
and then route in detail, and each routing stage ends on a check that the design is routed.

ECO stages at 695929a
---------------------

::

    [INFO FLW-0963] After the repair: 2789 cells added against release 1.0.
    [INFO FLW-0963] After the repair: 1 cells resized against release 1.0.
    [INFO FLW-0963] After the repair: 0 cells moved against release 1.0.
    [INFO FLW-0972] 3266 nets touched by the ECO, 477 of them with routes of release 1.0.
    [INFO FLW-0960] global_route slow: setup -0.490 ns, hold -0.732 ns
    [INFO FLW-0960] routed slow: setup -0.356 ns, hold 0.150 ns
    [INFO FLW-0960] routed fast: setup 2.234 ns, hold 0.034 ns
    [INFO FLW-0967] 1 misses on the routed design, so round 1 of the closing repair runs.
    [INFO FLW-0961] 15 cells are new or resized.
    [WARNING FLW-0986] Detailed route stopped on 1 nets that lost their connection: clock_tree_12_out
    [INFO FLW-0960] eco_1 slow: setup 0.012 ns, hold 0.031 ns
    [INFO FLW-0960] eco_1 fast: setup 2.234 ns, hold 0.025 ns

The insertion placed 2,218 cells of the patch (310 flops) and 278 tie cells, hung the new flops on
the named gates' trees and on ten clones of u_comb/datapath_gate at tap clock_tap_48_0, and
stitched them into the chains (1,353 flops on seven chains and 1,352 on the eighth). The detailed
route gave -0.356 ns against r18's -0.321 ns, since r18's extraction had lacked the 25 diode nets.
One closing round then met every target of the repair, and the retry routed clock_tree_12_out again
after DRT-0206, as in r18. The congestion reports came out under their own names
(congestion_eco.rpt, congestion_eco_1.rpt, congestion_diodes.rpt), and no other file appeared in
the clone. The fanout count without diodes found no miss.

Sign-off
--------

``make signoff`` ran ``signoff run --record -j 8`` beside the own checks and ``make -j 3 views``::

    SIGNOFF FAIL geode_rxbb (not signed off): 28 passed; failed: routing, drc; not applicable: rebuilt, levels, faults, record

- frozen: 4 of 4 items, with cells_added 2,797, cells_removed 0, cells_resized 1, cells_moved 0 and
  nets_rerouted 5,585.
- slack: 75 of 75 items, with +0.012 ns of setup in func_hi at slow on u_lqi/magnitude_tag[1] to
  u_lqi/noise[27], and +0.031 ns of hold.
- Also passed: lock, design, size, structure, bench (17 of 17), antenna, placement, grid, crossings,
  parasitics, electrical, corners, coverage, clocks, constrained, exceptions, sdc, macros, power
  (34.75 mW), gatesim, lvs, ir (0.130%), equiv, mutants, rtl and goals.
- routing: 5 of 7 items. 65 Metal4 and 6 Metal5 spacing faults, each between a net of the clock
  trunk and a net that the ECO routed, such as clock_tree_13_out and _017920_ at (873.41, 619.20).
- drc: 3 of 7 items. 50 M4.b, 32 M4.e, 5 M5.b and 5 M5.e markers at the same places. The trunk's
  0.4 um wires on Metal4 stand 0.18 um from a new wire on the next track, and 0.12 um on Metal5.

The trunk's rule, clock_trunk, makes its wires 0.4 um wide on Metal4 and Metal5, and the database
holds them so. The ECO's detailed routes all ended with no violation. The router's checker
(drt::check_drc) on the final database found only 2 markers in the whole design, a notch of
clock_tree_12_out, and none of these, also with the rule's spacing relaxed in a window around one of
them. A router session that reads the trunk from the database thus does not hold new wires off it.
In release 1.0 the router drew the trunk and its neighbours in one session and kept them apart.
Since 92a003b every ECO detailed route removes the 30 trunk nets' wires and draws them again on
their guides with the trunk rule's own spacing, while the other rules keep their relaxed spacing.

The worst paths of each mode and corner:

==========  ======  ======  ===========  ==========================================================
mode        corner  check   slack        path
==========  ======  ======  ===========  ==========================================================
func_hi     slow    setup   +0.012 ns    u_lqi/magnitude_tag[1] to u_lqi/noise[27]
func_hi     slow    hold    +0.032 ns    u_chest/ram_write_data[20] to u_chest/chest_ram A_DIN
func_hi     typ     setup   +1.770 ns    u_sched/rate_select to u_rate_mux/leg0_sync0
func_hi     typ     hold    +0.059 ns    u_chest/ram_write_data[20] to u_chest/chest_ram A_DIN
func_hi     fast    setup   +2.436 ns    u_sched/rate_select to u_rate_mux/leg0_sync0
func_hi     fast    hold    +0.035 ns    u_afe_fifo/sample_data[45] to u_ring_ctrl/ring2 A_DIN
func_lo     slow    setup   +0.613 ns    u_sched/rate_select to u_rate_mux/leg0_sync0
func_lo     slow    hold    +0.032 ns    u_chest/ram_write_data[20] to u_chest/chest_ram A_DIN
func_lo     typ     setup   +1.763 ns    u_sched/rate_select to u_rate_mux/leg0_sync0
func_lo     typ     hold    +0.059 ns    u_chest/ram_write_data[20] to u_chest/chest_ram A_DIN
func_lo     fast    setup   +2.431 ns    u_sched/rate_select to u_rate_mux/leg0_sync0
func_lo     fast    hold    +0.035 ns    u_afe_fifo/sample_data[45] to u_ring_ctrl/ring2 A_DIN
scan_shift  slow    setup   +3.008 ns    u_rate_mux/leg0_sync1 to u_rate_mux/leg1_sync0
scan_shift  slow    hold    +0.031 ns    u_chest/ram_write_data[20] to u_chest/chest_ram A_DIN
scan_shift  typ     setup   +3.261 ns    u_rate_mux/leg0_sync1 to u_rate_mux/leg1_sync0
scan_shift  typ     hold    +0.059 ns    u_chest/ram_write_data[20] to u_chest/chest_ram A_DIN
scan_shift  fast    setup   +3.397 ns    u_rate_mux/leg0_sync1 to u_rate_mux/leg1_sync0
scan_shift  fast    hold    +0.035 ns    u_afe_fifo/sample_data[45] to u_ring_ctrl/ring2 A_DIN
==========  ======  ======  ===========  ==========================================================

The slack of each row is the sign-off command's figure for that mode and corner, and the path is
the worst one in its report. The hold into chest_ram fell from r15's +0.072 ns to +0.032 ns.

Own checks
----------

The own checks that ran before the run was stopped for r20 all passed:

- check-rate-switch at both corners and its self test, and check-rate-switch-rtl and its self test.
  The shortest phase at a tap flop stayed above that pin's steady phase during every switch.
- check-clock-tree on the final database, one session for each mode and corner:

==================  ==========  ==========  ================================================
mode, corner        skew        insertion   latest pin
==================  ==========  ==========  ================================================
func_hi slow        0.493 ns    2.844 ns    u_sched/window[70]
func_hi fast        0.315 ns    1.470 ns    u_vit/metrics/metric[4][1]
func_lo slow        0.493 ns    2.856 ns    u_sched/window[70]
func_lo fast        0.315 ns    1.475 ns    u_vit/metrics/metric[4][1]
scan_shift slow     0.533 ns    2.688 ns    u_sched/window[70]
scan_shift fast     0.391 ns    1.404 ns    u_vit/metrics/metric[4][1]
==================  ==========  ==========  ================================================

check-clock-tree-placed, check-topmetal2, check-floorplan-final, check-scan-flush and
check-four-state did not run. ``make views`` wrote the views of r19's database, and they were not
read back.

Scan chains
-----------

``make scan-table`` on r19's final database gives the chains that the insertion built. r20 keeps
the insertion, so its chains are the same.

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

The same report on r15's final database repeats the integration notes' table of release 1.0.

Pictures
--------

runs/eco_cells.png, from ``make eco-image``, shows r19's cell outlines with the cells that the ECO
added in red and the one resized cell in blue. It marks 2,832 added cells, the 2,797 of the frozen
check and 35 antenna diodes, which that check does not count. Nine tenths of them stand within x 754
to 1,148 um and y 340 to 745 um, above the register port. runs/routed.png is r19's routed layout
from ``make final-image``.
