r09 ECO on the routed database in a new session
===============================================

The first closing ECO ran on the final database of r08 in a flow variant of its own (commit 0ccee4a).
One session repaired the design on its extracted parasitics and saved it, and a second session was
to route the changes. The repair ran from a first form of the script that held both parts, with the
same commands. The routing attempt with the guides cleared ran from a working copy that was not
committed. The repair worked, the routing did not, and the ECO moved into the router's own
session (commit 59fc866).

Repair
------

The repair session extracted the routed design with the kit's nominal rules and scaled the result by
1.12 for the slow corner and 0.88 for the fast one, as sign-off reads them. Its figures before and
after the repair, in its own two-corner view:

=====================  ============  ============  ===============================================
figure                 before        after         remark
=====================  ============  ============  ===============================================
setup, slow            -3.869 ns     -0.401 ns     sign-off read -3.794 ns on the same database
setup TNS, slow        -189.85 ns    -0.5 ns       2 endpoints left, u_sched/ready_flag[0] worst
hold, fast             -1.198 ns     -1.280 ns     MAC outputs only, see below
new or resized cells   .             362           105 buffers and 70 sizes from repair_design
=====================  ============  ============  ===============================================

The worst setup path before the repair crosses pm_ram twice. Its two long nets were routed round the
west end of the SRAM, 972 um and 1,181 um for pins about 110 um apart, and were driven by
sg13g2_o21ai_1 cells (2.3 ns and 3.2 ns of delay).

The MAC outputs showed hold misses of about 1.2 ns that sign-off does not report. With both corners in
one session, mac_clk takes the slow corner's latency at the fast corner too. The ECO now leaves the
hold of those outputs out of its own repair.

Routing
-------

The router in the new session stopped while reading the database (DRT-1010, unsupported
non-orthogonal wire, 45 nets). Its own routes to off-grid SRAM and port pins end in a bend and an
extended end point, and it read them back as one diagonal segment. With the 2,289 nets of that pattern
unrouted first, it routed every net with a guide over the existing wires and reported 880,124
violations after its first pass (455,306 shorts on Metal3, 224,991 minimum-area errors on Metal2).
With only the 3,136 nets without routes left guided, it still had 451,550 violations at 60% of its
first pass, and the run was stopped. The routed run r08 had 40,814 after its first pass.

The repair therefore runs at the end of the routing stage now, before the router's session ends, so
that it routes the changes on the routes that it holds.
