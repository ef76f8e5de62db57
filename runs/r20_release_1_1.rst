r20 Release 1.1 signed off
==========================

Run r20 is ``make signoff`` at commit 92a003b in the clean clone of r19, on the same machine. The
commit changes the ECO's detailed routes only, so make redid the stages from the global route on and
found release 1.0, the patch, the synthesis and the insertion current by content. The sign-off
command ended with SIGNOFF PASS.

ECO stages
----------

Every detailed route now removes the 30 trunk nets' wires and draws them again with the trunk
rule's own spacing::

    [INFO FLW-0988] Removed the wires of 30 trunk nets, for the router to draw again.
    [INFO FLW-0985] Routed 30 nets with new diodes globally again.
    [INFO FLW-0960] routed slow: setup -0.422 ns, hold 0.033 ns
    [INFO FLW-0960] routed fast: setup 2.226 ns, hold 0.031 ns
    [INFO FLW-0967] 1 misses on the routed design, so round 1 of the closing repair runs.
    [INFO FLW-0961] 15 cells are new or resized.
    [INFO FLW-0960] eco_1 slow: setup 0.017 ns, hold 0.033 ns
    [INFO FLW-0960] eco_1 fast: setup 2.226 ns, hold 0.030 ns
    [INFO FLW-0976] 0 nets have more than 8 loads, antenna diodes aside (0 with them).

==================  ========  ==========================================================
stage               time      result
==================  ========  ==========================================================
global route        240 s     -0.490 ns on global routes, no overflow, as in r19
detailed route      1,173 s   no violation, -0.422 ns of setup on the flow's extraction
closing repair      548 s     one round of 15 cells, +0.017 ns, no DRT-0206 retry needed
final               219 s     parasitics, report and GDS
==================  ========  ==========================================================

The trunk drawn again cost 0.066 ns of setup before the repair (-0.422 ns against r19's -0.356 ns)
and the first round met every target again.

Sign-off
--------

``make signoff`` ran ``signoff run --record -j 8`` beside the own checks, and ``make -j 3 views``
beside it::

    SIGNOFF PASS geode_rxbb: 30 passed; not applicable: rebuilt, levels, faults, record

- frozen: 4 of 4 items against release 1.0's database, with cells_added 2,795, cells_removed 0,
  cells_resized 1, cells_moved 0 and nets_rerouted 5,591. Fill is set aside by the check, as
  [frozen] says.
- routing: 6 of 6 items, no violation. drc: 3 of 3 items, no marker of the kit's main rules (the
  extra rules and density left out, as the command leaves them out of a design over 10,000 cells).
- slack: 75 of 75 items. func_hi at slow meets setup by +0.017 ns on u_lqi/magnitude_tag[0] to
  u_lqi/noise[27], and hold by +0.033 ns.
- Also passed: lock (2 of 2), design, size (151,374 cells from synthesis, 76,105 logic cells),
  placement, structure, bench (17 of 17), antenna, crossings, grid, coverage, parasitics,
  electrical (28 of 28), corners, constrained, clocks (clock-pin slew 49.5 ps), sdc, exceptions,
  macros, power (34.77 mW on the workload), gatesim, ir (0.130%, 1.56 mV), equiv, lvs, mutants, rtl
  and goals.

runs/signoff.csv holds the recorded figures of this run. ``signoff run --release -j 12`` on the
same build, with the release bars applied and the record compared with runs/signoff.csv, then
ended ``SIGNOFF PASS geode_rxbb: 31 passed; not applicable: rebuilt, levels, faults``.

Worst paths
-----------

The slack of each row is the sign-off command's figure for that mode and corner, and the path is
the worst one in its report.

==========  ======  ======  ===========  ==========================================================
mode        corner  check   slack        path
==========  ======  ======  ===========  ==========================================================
func_hi     slow    setup   +0.017 ns    u_lqi/magnitude_tag[0] to u_lqi/noise[27]
func_hi     slow    hold    +0.033 ns    u_chest/ram_write_data[20] to u_chest/chest_ram A_DIN
func_hi     typ     setup   +1.790 ns    u_sched/rate_select to u_rate_mux/leg0_sync0
func_hi     typ     hold    +0.055 ns    u_deint/pack[31] to u_deint/deint_ram A_DIN
func_hi     fast    setup   +2.456 ns    u_sched/rate_select to u_rate_mux/leg0_sync0
func_hi     fast    hold    +0.039 ns    u_deint/pack[31] to u_deint/deint_ram A_DIN
func_lo     slow    setup   +0.620 ns    u_sched/rate_select to u_rate_mux/leg0_sync0
func_lo     slow    hold    +0.033 ns    u_chest/ram_write_data[20] to u_chest/chest_ram A_DIN
func_lo     typ     setup   +1.783 ns    u_sched/rate_select to u_rate_mux/leg0_sync0
func_lo     typ     hold    +0.055 ns    u_deint/pack[31] to u_deint/deint_ram A_DIN
func_lo     fast    setup   +2.452 ns    u_sched/rate_select to u_rate_mux/leg0_sync0
func_lo     fast    hold    +0.039 ns    u_deint/pack[31] to u_deint/deint_ram A_DIN
scan_shift  slow    setup   +3.008 ns    u_rate_mux/leg0_sync1 to u_rate_mux/leg1_sync0
scan_shift  slow    hold    +0.033 ns    u_chest/ram_write_data[20] to u_chest/chest_ram A_DIN
scan_shift  typ     setup   +3.261 ns    u_rate_mux/leg0_sync1 to u_rate_mux/leg1_sync0
scan_shift  typ     hold    +0.055 ns    u_deint/pack[31] to u_deint/deint_ram A_DIN
scan_shift  fast    setup   +3.397 ns    u_rate_mux/leg0_sync1 to u_rate_mux/leg1_sync0
scan_shift  fast    hold    +0.039 ns    u_deint/pack[31] to u_deint/deint_ram A_DIN
==========  ======  ======  ===========  ==========================================================

The LQI unit's own path, 38 cells after u_lqi/magnitude_tag, sets the setup margin of the release
at the slow corner. Hold into the SRAM data inputs is the smallest margin, +0.033 ns against r15's
+0.053 ns at fast and +0.072 ns at slow.

Mean clock arrival
------------------

Sign-off's mean clock arrival at the registers, from the clock pin, in ns:

=======================  ========  ========  ========
clock in its mode        slow      typical   fast
=======================  ========  ========  ========
clk_hi in func_hi        2.501     1.636     1.142
clk_lo in func_lo        2.513     1.643     1.146
scan_clk in scan_shift   2.338     1.534     1.073
afe_clk in func_hi       1.355     0.870     0.589
host_clk in func_hi      1.239     0.786     0.521
=======================  ========  ========  ========

Own checks and views
--------------------

Every own check and its self test passed in the same ``make signoff``, which ended with ``signoff: 0
failed``.

- check-clock-tree on the final database, one session for each mode and corner, with extracted
  parasitics (below). Drawn again, the trunk gave 0.03 to 0.06 ns less skew than r19's.
- check-clock-tree-placed on the ECO's database before routing, with placement parasitics: 0.364
  ns of skew in func_hi and 0.517 ns in scan_shift at slow, 0.158 and 0.218 ns at fast.
- check-rate-switch at both corners: every sample written (1,242 on each channel, a backlog of one
  word at most), both frames as the model decodes them, and no phase at any of the 72 observed
  pins shorter during a switch than that pin's steady phase. The shortest phase at a tap flop is
  4.123 ns at slow and 4.140 ns at fast. check-rate-switch-rtl passed from a zero and a random start.
- check-floorplan-final (351 of 351 items, chains of 1,352 and 1,353 flops, balanced and complete),
  check-scan-flush (every chain shifts in its length, 0 of 1,417 bits wrong in each), check-four-state
  and check-topmetal2.

==================  ==========  ==========  ================================================
mode, corner        skew        insertion   latest pin
==================  ==========  ==========  ================================================
func_hi slow        0.461 ns    2.804 ns    u_sched/window[70]
func_hi fast        0.260 ns    1.415 ns    u_vit/metrics/metric[4][1]
func_lo slow        0.461 ns    2.816 ns    u_sched/window[70]
func_lo fast        0.260 ns    1.420 ns    u_vit/metrics/metric[4][1]
scan_shift slow     0.483 ns    2.648 ns    u_sched/window[70]
scan_shift fast     0.329 ns    1.349 ns    u_vit/metrics/metric[4][1]
==================  ==========  ==========  ================================================

``make views`` wrote the 18 views from r20's database, and ``make views-readback`` read them back
with 16 of 16 checks passing. The Liberty views give -0.036 ns of setup at scan_out[4] and -1.514 ns
of hold at scan_in[4] in func_hi at slow in the harness, under the SDC views' port delays, which
count from the clock pin (integration notes, Port budgets).

``make scan-table`` on r20's final database gives the chains of r19's record, since the insertion
is the same.

Pictures
--------

runs/routed.png is r20's final layout from ``make final-image``, and runs/eco_cells.png, from ``make
eco-image``, marks the cells that the ECO added (red, 2,825 with 30 antenna diodes, which the frozen
check does not count) and resized (blue, one). The LQI unit lies mostly within x 754 to 1,148 um and
y 340 to 745 um (r19's placement, which r20 keeps), above the register port.
