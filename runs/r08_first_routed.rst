r08 First routed design and the whole sign-off run
==================================================

The Makefile flow from the tree of r07 to the GDS: global route at 0.2 with the clocks on Metal3 to
Metal5, repair, detailed route at 14 threads, antenna repair, fill cells, the final database and the
GDS. Then ``signoff run signoff/geode_rxbb.toml`` whole and the project's own checks.

Routing
-------

Global routing ended with no overflow, 6.50 m of wire and 22.1% usage, in 24 minutes with repair. The
detailed router found 40,814 violations after its first pass, most of them shorts and spacing on
Metal2, and cleared them in five more passes. Antenna repair then found 58 and 6 nets and routed their
diodes, and the last check found none::

    [INFO DRT-0199]   Number of violations = 17127.
    [INFO DRT-0199]   Number of violations = 825.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

The route stage took 6,114 s, 78 minutes of it in the detailed router. The final report and the GDS
took 398 s. Routed wire is 4.94 m with 642,106 vias.

A first attempt of the same stage at 8 threads was stopped in the detailed router's second pass,
after an hour, and the routing stage given 14 threads. A second attempt with the adjustments of 0.65,
0.5, 0.15 and 0.15 on Metal2 to Metal5 was still in global routing after 25 minutes, dropping the
trunk's rule net by net, and was stopped. Both attempts are outside the figures here.

Own checks
----------

Each check ran on the final database or GDS, and each self test failed its broken input as it
should.

===================  ======  ==============================================================================
check                result  figure
===================  ======  ==============================================================================
clock tree           FAIL    func_hi slow: skew 3.767 ns, insertion 4.573 ns at u_regs/energy_floor[3];
                             fast: skew 1.828 ns, insertion 2.164 ns. scan_shift slow: insertion 4.253 ns
TopMetal2            PASS    51 shapes, none closer than 5 um beside a wide line over 50 um
floorplan, final     FAIL    350 of 351 items; u_rate_active_sync/data_out is a plain flop
scan flush           PASS    8 chains, 1,301 to 1,302 cycles, each equal to its scan flops, 0 bits wrong
four-state           PASS    8,000 samples of 7 control outputs after reset, 0 unknown
rate switch          PASS    shortest mac_clk pulse 4,166.5 ps both ways, zero delay
===================  ======  ==============================================================================

The earliest sink of every clock tree session is u_sched/rate_select, clocked from the first trunk
node (r07), 3.0 ns ahead of the latest registers at the slow corner. That register alone sets the
skew figure, and the skew target is missed by design until the RTL gives the rate mux a register of
its own. The insertion delay with extracted parasitics and the 5% late derate is 0.9 ns over the
placement estimate of r07.

The final floorplan check names one plain flop that the placed design did not show. It is the output
stage of the synchronizer of the rate mux's active flag, and the check's list of synchronizers does
not cover it in the final netlist. Which of the two is wrong has not been read yet.


Sign-off
--------

The first whole run started on the final database and GDS with ``-j 10`` and ``patience = 3``. It
was stopped after 105 minutes, with one part of the DRC deck still running. A second whole run on the
same database and GDS, with ``-j 7`` and ``--record``, ran to its end in 105 minutes (the DRC deck took
6,322 s of it) and wrote runs/signoff.csv::

    SIGNOFF FAIL geode_rxbb (not signed off): 23 passed; failed: drc, electrical; open: mutants, rtl,
    slack, clocks; not applicable: frozen, rebuilt, levels, faults, record

The results of the second run:

- Passed: lock, design, bench (16 of 16), coverage, gatesim (18 of 18), size, equiv, structure,
  crossings (23 of 23), placement, macros (19 of 19), grid, routing (6 of 6), antenna, power, ir,
  lvs (13 of 13), corners, parasitics, sdc (33 of 33), constrained (26 of 26), exceptions and
  goals (3 of 3). The static drop is 0.18% on VDD and 0.13% on VSS, fed over the TopMetal2 pins.
- electrical failed, 10 of 28 items. At the slow corner 231 pins are over their slew limit (worst
  5.77 ns at u_derot/branch0/y[0][2]) and 95 over their capacitance limit (worst 521.5 fF on a Q pin of
  the same registers). No repair ran after detailed routing, and the antenna diodes add load.
- slack failed, 70 of 81 items. Setup in func_hi at the slow corner is -3.794 ns, from
  u_vit/metrics/metric[0][1] to u_vit/best/stage_best[25], with 222 of 21,619 endpoints missing.
  Hold misses in func_hi by -0.116 ns at the fast corner on one scan path in u_acq, and in
  scan_shift by -0.781 ns at the slow corner from the host side into u_regs (46 endpoints). Recovery in
  scan_shift misses by -1.333 ns from rst_n to the test mux's scan_clk leg.
- clocks failed, 21 of 27 items. Clock-pin slew at the typical corner reaches 461 ps against 150 ps
  (100 of 10,493 pins), and in scan_shift the test mux's leg synchronizers at the root sit 3.16 ns from
  the mean arrival of the port registers.
- rtl failed, 4 of 6 items: 455 of 9,139 registers and 56 of 2,442 SRAM inputs. All 49 outputs are
  proved equal. The flow's synthesis splits array registers (u_mac_out.storage, u_derot's x) apart
  from the check's own read of the RTL, so registers are paired wrongly.
- mutants is open, 16 of 30 caught, as in r04.
- drc failed only on its pending rows. The whole deck ran (862 rules) and judged 0 markers, since
  the SRAMs are black boxes to it. The 2,578 markers of M2.b and 516 of NW.b1 that its back-end and
  well decks wrote lie where chest_ram and surv_ram abut the lower rings, back to back, and the
  SRAMs' own Metal2 and NWell shapes stand 0.05 um apart across the shared edge. The pending rows of
  both rules are removed, and the next floorplan leaves a 7.2 um gap there.
- electrical failed on the six scan_shift items, which carry the same figures as func_hi and were
  missing from the pending list. They are listed now.

The setup and slew misses point to the same cause, long nets after routing that the global-route
repair did not see. A scripted ECO on the routed database (repair_design and repair_timing on the
extracted parasitics, then incremental routing) is the next step.

