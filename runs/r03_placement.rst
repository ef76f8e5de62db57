r03 Full design through global placement
========================================

``make ci-flow`` at commit aa89dde, 8 threads: synthesis, floorplan with macro and pin placement, scan
replacement, power grid, global placement with scan stitching, the early sign-off run and the floorplan
check. Slack is from each mode in its own session at the slow corner, with ideal clocks.

==========================  =======================================================
figure                      value
==========================  =======================================================
synthesized netlist         146,883 cells, 73,035 of them buffers
placed                      91,726 cells, 1.390 mm2 standard cells, 10,491 flops
core                        2,316.96 x 1,780.38 um, 1.301 : 1
utilization                 52.1% at the floorplan, 59.0% placed
setup WNS                   func_hi +0.249, func_lo +2.155, scan_shift +0.779, TNS 0
hold WNS                    -0.603 in every mode
scan                        8 chains of 1,301 to 1,302 flops, 2 lockup latches
early run                   lock, sdc, constrained, exceptions pass (SIGNOFF PARTIAL)
floorplan check             351 of 351 items pass
==========================  =======================================================

The worst func_hi path::

    Endpoint                               Delay   Delay   Slack
    u_sched/remaining_bits[47]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)    7.72    7.47    0.25 (MET)

Decisions on the way.

- The first placement left scan_en unbuffered at about 10,000 pins, and scan_shift missed by 108 ns.
  The flow now reads its own SDC, which frees scan_en and test_mode so that they are buffered and
  repaired. The sign-off modes still hold them by case analysis.
- The first scan order put an afe-to-host path into func_hi with no exception. Chains now visit the
  core clock's flops between the afe and host flops, so every root change is a crossing that the SDC
  already bounds.
- The placer's routability loop only moved its congestion estimate from 487 to 457 over seven rounds
  at about five minutes, so it is off.

The hold miss is the SRAM data-in hold of about 0.88 ns at the slow corner, which the plan expects and
leaves for repair after the clock tree.

Not measured. A global route estimate on the unlegalized placement reported an overflow of 186, all in
gcells of zero capacity over macros where unlegalized cells sit, so it is no congestion figure. A global
route of a legalized copy stopped with GRT-0228 (an edge usage of 65,535). The overflow of the
legalized design is therefore unknown, and detailed routing was not started.
