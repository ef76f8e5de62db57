r10 Floorplan with a gap behind the lower rings, and the closing repair in the routing session
===============================================================================================

The flow from the floorplan of commit bd79c6a: the lower rings stand 7.2 um above the backs of
chest_ram and surv_ram, and the routing stage ends with the closing repair in the router's own
session. The stages ran with ``make final`` up to the routing stage, which stopped inside the
closing repair. The final database was then made by hand from the routed database that the repair
had saved before it started, as described below, so r10 is routed without the closing repair.

Floorplan to routing
--------------------

The placed design passes the floorplan check (351 of 351 items) and ``signoff run --early`` in every
mode. Global routing ended with no overflow and 21.6% usage. Two earlier placements, with the macros
below the rings moved down by 5 um and by 7.2 um, left 5 and 3 overflowing cells at the corners of
deint_ram and pm_ram and were not routed.

The repair after global routing reached -0.502 ns of setup at the slow corner (2 endpoints). The
detailed router found 39,274 violations after its first pass and none after its fifth, in 2,469 s at
14 threads. Two rounds of antenna repair inserted 110 and 9 diodes, and the last check found none.
Routed wire is 4.85 m.

Closing repair
--------------

The repair in the routing session saved the routed database, extracted it at the corners' RC
factors and repaired it. Its own two-corner view:

=====================  ============  ============  ===============================================
figure                 routed        repaired      remark
=====================  ============  ============  ===============================================
setup, slow            -1.750 ns     -0.880 ns     one endpoint left, u_sched/ready_flag[1]
hold, slow             +0.092 ns     +0.050 ns
slew and capacitance   155 and 110   .             117 buffers and 64 sizes from repair_design
clock leaves buffered  .             47 nets
new or resized cells   .             379
=====================  ============  ============  ===============================================

It had renamed 526 nets named like cells before the extraction. When the router then routed the
changes, it read the routes of the renamed nets back and stopped on one of them (DRT-1010,
unsupported non-orthogonal wire, on clock_mac_out), so the stage failed after 89 minutes. The rename
now runs before global routing (commit b633057), and that version of the flow has not run yet.

The final database of r10 comes from the saved database: fill cells, the final report and the GDS
with the stock targets (do-5_3_fillcell, do-5_route, do-6_1_fill, do-6_report, do-gds).

Own checks
----------

===================  ======  ==============================================================================
check                result  figure
===================  ======  ==============================================================================
clock tree           FAIL    func_hi slow: skew 3.536 ns, insertion 4.364 ns at u_regs/read_data[13];
                             fast: skew 1.771 ns, insertion 2.114 ns. scan_shift slow: insertion 4.026 ns
TopMetal2            PASS    51 shapes, none closer than 5 um beside a wide line over 50 um
floorplan, final     PASS    351 of 351 items
scan flush           PASS    8 chains, 1,301 to 1,302 cycles, each equal to its scan flops, 0 bits wrong
rate switch          PASS    shortest mac_clk pulse 4,166.5 ps both ways, zero delay
===================  ======  ==============================================================================

The scan flush first failed its structure trace: chain 7 now ends on u_regs/host_side/host_rdata[8],
whose output also reaches the port host_rdata[8], and the trace took any second port as a fault. It
now requires the chain's own scan_out and no other chain's, and lists a functional port beside it.
The shift itself then passed, and the self test with chain 3 broken still fails as it should. The
final floorplan check passes here, where r08 named u_rate_active_sync/data_out as a plain flop; why
the two runs differ has not been read. The four-state run was not repeated, since it runs on the
synthesized netlist, which is that of r08.

Sign-off
--------

``signoff run --only`` with every layout, logic and timing check but drc, rtl and the RTL's own
function checks, at ``-j 10``, in 27 minutes::

    SIGNOFF FAIL geode_rxbb (not signed off): 19 passed; failed: crossings, slack, electrical;
    open: clocks; not run: bench, coverage, mutants, rtl, frozen, drc, rebuilt, levels, goals,
    faults, record

- Passed: lock, design, size, structure, placement, macros, grid, routing (6 of 6), antenna, power
  (32.61 mW on the workload), ir (0.116% on VDD, 0.110% on VSS), lvs (13 of 13), corners,
  parasitics, sdc, constrained, exceptions, equiv and gatesim (18 of 18).
- crossings failed on the chain 7 entry, which named r08's last flop. With the entry naming
  host_rdata[8], a run of crossings alone passed 23 of 23 items.
- slack: setup in func_hi at the slow corner is -1.740 ns, from u_ring_ctrl/sample_count1[0] to
  u_sched/ready_flag[1], with 233 endpoints missing by 95.1 ns in all (r08: -3.794 ns, 222, 188.1 ns).
  Hold in func_hi and func_lo now passes at the slow and typical corners and misses by 0.062 ns at
  the fast corner (13 endpoints in u_vit). In scan_shift hold misses by 0.673 ns at the slow corner
  (host side into u_regs) and recovery by 1.207 ns (rst_n to the test mux).
- electrical: 139 pins over their slew limit at the slow corner (worst 3.598 ns) and 87 over their
  capacitance limit (worst 454 fF), against 231 and 95 in r08. The three typical-corner slew items
  now pass.
- clocks: clock-pin slew at the typical corner reaches 432.9 ps (99 pins, the worst at
  u_acq/g_slot[3].index[0]), and the test mux synchronizers sit 3.03 ns from the mean arrival in
  scan_shift.
- The DRC deck did not run on this GDS, since it alone takes 105 minutes.

The pending list carries the figures of this run for every check that it ran, and those of r08 for
mutants and rtl.
