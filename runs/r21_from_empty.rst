r21 Release 1.1 from an empty build folder
===========================================

Run r21 is one ``make signoff`` at commit 92a003b, the release commit of 1.1, in a fresh clone whose
build folder was an empty folder under /var/cache. Every stage ran at that commit in that folder,
release 1.0 first. It ended with SIGNOFF PASS, every own check passing, and the same figures as r20.
Beside it, the drc check ran once with the DRC deck's extra rules on release 1.1's GDS and found no
marker.

How it ran
----------

The run shared the machine with the two runs of the extra rules (below) during release 1.0's
routing, so the rebuild took longer than r19's 7,063 s alone. Every stage ran at 92a003b.

=================  ========  ==================================================================
stage              time      result
=================  ========  ==================================================================
release-1.0        8,339 s   6_final.odb and 6_final.v with r15's sha256
eco-patch          3 s       the link quality patch synthesized alone
insertion          151 s     the patch put into release 1.0's database
global route       221 s     5_1_grt.odb equal to r20's, byte for byte
detailed route     1,321 s   -0.422 ns of setup and +0.033 ns of hold at slow, as in r20
closing repair     658 s     one round of 15 cells, as in r20
final              289 s     parasitics, report and GDS
netlist            117 s     the synthesis of the whole current RTL that equiv proves against
sign-off           2,953 s   SIGNOFF PASS, the command's run and the own checks beside it
=================  ========  ==================================================================

The results repeat r20's. 6_final.odb and 6_final.v are equal to r20's byte for byte, and so is
6_final.spef apart from its date line. 6_final.gds differs from r20's in 2,358 bytes, all inside the
library's and the 392 structures' date records. KLayout's layout comparison found the two
GDS files equal in cells and shapes, and it found them unequal when given release 1.0's GDS instead.

Sign-off
--------

``signoff run --record -j 8`` inside ``make signoff`` ended with::

    SIGNOFF PASS geode_rxbb: 30 passed; not applicable: rebuilt, levels, faults, record

runs/signoff.csv as the run wrote it is equal to the committed file, which holds r20's figures.
Across the two runs' reports, every check has the same status, the same items and the same figures.
The only differences are the build folder's path in three items' texts and the RTL simulation's
wall time (22.9 s against 18.0 s). The frozen figures, the worst paths of each mode and corner and
the mean clock arrivals are therefore those of runs/r20_release_1_1.rst.

``signoff run --release -j 10`` on r21's build, from the clone, with the release bars applied and
the record compared with runs/signoff.csv, then ended::

    SIGNOFF PASS geode_rxbb: 31 passed; not applicable: rebuilt, levels, faults

Its lock check passed with 2 of 2 items and its record check with 19 of 19.

Own checks
----------

Every own check and its self test passed in the same ``make signoff``, which ended with ``signoff: 0
failed`` after 3 hours 52 minutes. Each check's log gives the same results as r20's. Only the
sessions of check-clock-tree and check-clock-tree-placed ran in another order. The skew, insertion,
scan and rate-switch figures are therefore those of runs/r20_release_1_1.rst.

DRC extra rules
---------------

The command leaves the deck's extra rules out of a design over 10,000 cells. They ran twice on r20's
6_final.gds, which is equal in content to r21's, with ``signoff run --only drc`` from a copy of the
configuration with ``extra_rules = true`` and patience raised from 3 to 8.

==================================  ========  ====================================================
run                                 time      result
==================================  ========  ====================================================
by hand, from build/drc_extra.toml  3,816 s   pass, 3 of 3 items, 862 KLayout rules, no marker
``make drc-extra`` at 86e8b08       4,308 s   pass, 3 of 3 items, 862 KLayout rules, no marker
==================================  ========  ====================================================

Both runs held the GDS to the database first (no shape missing, no cell different). The SRAMs are the
kit's black boxes and were not checked inside, and the density rules were not checked, as the notes
of both runs say. The second run is the committed target; it shared the machine with r21's release
1.0 routing, which made it slower. Both runs split the rules over several KLayout processes, and
r14's run of the same 862 rules had taken 14,132 s at one thread.

Density rules
-------------

The deck's density rules ran once on the same GDS, with ``density = true`` in a third copy of the
configuration (``signoff run --only drc``, 1,407 s). They failed. The block draws fill cells but no
Activ or metal fill, and 13 minimum-density rules break::

    AFil.g, M1.j, M2.j, M3.j, M4.j, M5.j   global density below 35%, once each
    TM1.c, TM2.c                           global density below 25%, once each
    M1Fil.h to M5Fil.h                     below 25% in 1, 17, 11, 15 and 20 windows of 800 x 800 um

None of the deck's maximum-density rules broke. The chip's fill has to bring these layers up over the block.
