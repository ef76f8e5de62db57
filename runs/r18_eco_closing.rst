r18 Closing the link quality ECO
================================

Run r18 takes the ECO stages of r17 on from its inserted database, on main with the stages of commit
73fd9d8 and then e4143b0, through ``make final`` at 6 threads. Beside it, a clean clone of main
rebuilt release 1.0 from an empty folder with ``make release-1.0``. Both ran on the same machine
together, so their times are longer than either alone.

Release 1.0 from an empty folder
--------------------------------

The clone's build folder started empty. ``make release-1.0`` extracted ``git archive f909fd5`` and
ran its ``make final``. The content stamps of the netlist, synthesis, floorplan, placement, detail,
clock tree and route stages equal r15's byte for byte, and the route stage's FLW and DRT-0199 lines
repeat r15's into the second round of the closing repair. There the stage stopped::

    [INFO FLW-0961] 8 cells are new or resized.
    [INFO FLW-0962] Removed the detailed routes of 0 more nets.
    [ERROR ODB-0269] Unable to open u_vit\/traced_total\[6\]$_DFF_P_ to write markers

This is the fault that release 1.0 listed for its closing repair. The script hands the router the
congestion report's name as a temporary string, and the router reads it after the string is freed.
In r15 the freed memory held a harmless name, and the report came out under it. Here it held an
instance name with a path separator, so the report could not be opened and the stage failed. A
build of f909fd5 therefore depends on what that memory holds, and release 1.0 does not always build
from its own commit.

``make release-1.0`` now applies flow/eco/release_1_0.patch to the archive, which keeps that name
in a variable and touches nothing else (commit d8599ef, merged in 9edaf7d). The route stage of
the clone ran again with it and passed the second round. Its 5_route.odb and 6_final.odb have r15's
sha256 (6_final.odb 69b73454...), so the patch moved nothing. The last steps of the final stage
(parasitics, report and GDS) were still running when this record was written.

Global route
------------

The repairing global route of r17 had also resized 1.0 cells that have no pin on a touched net,
among them the delay cells that hold three mac_data outputs, which it made plain buffers, since the
flow's constraints leave the MAC outputs without hold checks. The detailed route of that result
stopped with signal 11 on six nets whose kept 1.0 routes missed the new pin shapes of resized cells
(``checkConnectivity break`` on net38967 and mac_data[1]). The stage now holds every 1.0 cell that
has no pin on a touched net, as the closing repair does, and routes again every net of a resized
1.0 cell. Upsized 1.0 cells that do not fit in place go back to their size::

    [INFO FLW-0960] placement slow: setup -4.541 ns, hold -0.052 ns
    [INFO FLW-0977] The repair may change 3037 touched nets and 4705 cells.
    [INFO FLW-0963] After the repair: 2789 cells added against release 1.0.
    [INFO FLW-0963] After the repair: 1 cells resized against release 1.0.
    [INFO FLW-0963] After the repair: 0 cells moved against release 1.0.
    [INFO FLW-0960] repaired slow: setup -0.699 ns, hold -0.052 ns
    [INFO FLW-0972] 3266 nets touched by the ECO, 477 of them with routes of release 1.0.
    [INFO FLW-0960] global_route slow: setup -0.490 ns, hold -0.732 ns
    [INFO FLW-0960] global_route fast: setup 2.936 ns, hold -0.306 ns

The global route had no overflow. Five upsizes went back for want of room, which left -0.699 ns on
placement estimates in place of the repair's -0.225 ns. The worst endpoints on global routes are the
LQI unit's own (u_lqi/noise[29] at -0.49 ns, u_lqi/difference[25] at -0.39 ns), on a path of 38
cells after u_lqi/magnitude_tag[1]. The hold misses are 1.0's SRAM data inputs under the estimate, as
in r17.

Detailed route
--------------

The detailed route stage took 2.0 hours. The first route went from 11,039 violations to none, and
two antenna rounds (24 nets, then 1) each routed again to none. On the flow's extraction of the
result::

    [INFO FLW-0960] routed slow: setup -0.321 ns, hold 0.150 ns
    [INFO FLW-0960] routed fast: setup 2.234 ns, hold 0.034 ns
    [INFO FLW-0976] 0 nets have more than 8 loads, antenna diodes aside (3 with them).

Setup improved by 0.17 ns from global routes to extraction. The five worst endpoints are all in the
LQI unit (u_lqi/larger[4] at -0.32 ns, u_lqi/noise[29] at -0.27 ns).

Closing repair
--------------

Round 1 inserted 4 buffers for fanout, and 4 more and 6 upsizes for setup, which reached +0.100 ns
on the estimate before routing. Its detailed route then stopped after its last iteration::

    Error: clock_tree_12_out 3 pin not visited #guides = 59
    [ERROR DRT-0206] checkConnectivity error.

clock_tree_12_out is a 1.0 trunk net, and one of its loads, clock_tree_13, stands in the row above
eco_lqi_3106_, which the repair upsized. The router had ripped the net up and not joined it again.
The closing repair now reads such nets from its log, removes their routes and routes once more
(commit e4143b0). Run again, round 1 repeated the same 14 cells and stopped on the same net, and
the retry took it::

    [WARNING FLW-0986] Detailed route stopped on 1 nets that lost their connection: clock_tree_12_out

The second route started from the first one's result, which the router writes before it stops,
and went from 75 violations to none. The antenna check then found one net, whose round was routing
when this record was written. The final database and a whole sign-off run of the ECO had not
started.
