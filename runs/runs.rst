Runs
====

One row for each run that decided something. Slack is at the slow corner, in ns. Stage "function" is a
signoff run of the function checks alone.

====  ===========  ==============  =========  ========  ========  ========  =====  ===========  ============================
run   commit       stage reached   WNS        TNS       hold      overflow  DRC    std area     outcome
====  ===========  ==============  =========  ========  ========  ========  =====  ===========  ============================
r01   391667b+     synthesis       .          .         .         .         .      1.05 mm2     ACS_UNITS stays at 8
r02   a818b33      function        .          .         .         .         .      .            bench 7 of 9 failed, then 16
                                                                                                  of 16 items passed
r03   aa89dde      global place    +0.249     0         -0.603    n/m       .      1.390 mm2    setup met in all modes
r04   abeee19      function        .          .         .         .         .      .            mutants 13, then 16 of 30
r05   e78fd55      clock tree      -10.52     -17,640   -3.01     .         .      .            stock tree unusable, 6.49
                                                                                                  ns of skew; trunk needed
r06   e78fd55      global route    .          .         .         0         .      .            legalized placement routes
                                                                                                  with no overflow
r07   31c08e7      global route    -0.312     -99.2     -0.67     0         .      .            trunk and taps built; 3.69 ns
                                                                                                  insertion estimated
r08   e3b0524      sign-off        -3.794     -188.1    -0.781    0         0      1.580 mm2    routed; whole run SIGNOFF
                                                                                                  FAIL, 23 checks passed
r09   0ccee4a      ECO             -0.401     -0.5      .         .         .      .            repair works, a new router
                                                                                                  session cannot route it
r10   bd79c6a      sign-off, part  -1.740     -95.1     -0.673    0         n/r    .            gap behind the lower rings;
                                                                                                  routed without the repair
r11   2533a29      global place    .          .         .         .         .      1.114 mm2    flops keep the RTL's array
                                                                                                  names; rtl check passes
r12   c8822b8      routing, part   -0.329     .         .         0         n/r    .            leaf-cluster tree, scan_shift
                                                                                                  hold view; routed by make
r13   05bbb3b      sign-off        -0.492     -3.0      +0.008    0         9      1.606 mm2    whole run FAIL, 24 passed;
                                                                                                  hold and clocks closed
r14   ae8a82f      sign-off        +0.054     0         +0.052    0         0      1.611 mm2    whole run FAIL on one slew
                                                                                                  pin, 28 passed; setup,
                                                                                                  routing and DRC closed
r15   f909fd5      sign-off        +0.100     0         +0.053    0         0      1.611 mm2    SIGNOFF PASS, 28 passed;
                                                                                                  clean clone, release 1.0
r16   b5f6dba      function        .          .         .         .         .      .            LQI: bench 9 of 17 on the
                                                                                                  1.0 RTL, 17 of 17 with the
                                                                                                  new unit
r17   5c9b521      ECO, routed     -4.993     .         +0.038    0         0      .            LQI patch in 1.0's layout;
                                                                                                  closing repair unfinished
r18   e4143b0      ECO, routed     -0.321     .         +0.034    0         0      .            repaired before routing;
                                                                                                  1.0 rebuild from empty
                                                                                                  stopped on ODB-0269
r19   695929a      sign-off        +0.012     0         +0.031    0         92     1.655 mm2    whole run FAIL, 28 passed,
                                                                                                  frozen among them; spacing
                                                                                                  faults beside the trunk
r20   92a003b      sign-off        +0.017     0         +0.033    0         0      1.655 mm2    SIGNOFF PASS, 30 passed,
                                                                                                  release 1.1; the trunk
                                                                                                  drawn again
r21   92a003b      sign-off        +0.017     0         +0.033    0         0      1.655 mm2    SIGNOFF PASS, 30 passed,
                                                                                                  from an empty folder;
                                                                                                  figures as r20's
r22   92a003b      power           .          .         .         .         .      .            power check alone on r21's
                                                                                                  database, 34.766 mW; the
                                                                                                  1.1 power baseline
r23   768d3d5      sign-off        -0.731     -1.128    -0.330    0         0      1.580 mm2    SIGNOFF FAIL, 25 passed;
                                                                                                  full flow of 1.2 attempt
                                                                                                  1, 26.897 mW
r24   4d6c512      routing         -0.026     -0.026    -0.009    0         0      .            route stage stopped in the
                                                                                                  closing repair (GRT-0116);
                                                                                                  tree check passes routed
r25   80ded93      clock tree      .          .         .         .         .      .            mended RTL: placed tree
                                                                                                  check 0.667 ns skew, 3.60
                                                                                                  ns insertion at slow
r26   7129b1c      sign-off        -0.438     -0.438    -0.057    0         0      1.608 mm2    SIGNOFF FAIL, 27 passed;
                                                                                                  misses at one or two pins,
                                                                                                  tree check fails at slow
r27   n/k          sign-off, part  -0.061     -0.069    -0.013    0         n/r    .            closing ECO, first form;
                                                                                                  stopped after timing
r28   n/k          sign-off        +0.123     0         +0.015    0         0      1.609 mm2    SIGNOFF PASS, 30 passed;
                                                                                                  tree check fails in
                                                                                                  scan_shift at slow
r29   n/k          sign-off        +0.123     0         +0.015    0         0      1.609 mm2    SIGNOFF PASS, 30 passed;
                                                                                                  every own check passes
r30   df53a5e      sign-off        +0.123     0         +0.015    0         0      1.609 mm2    SIGNOFF PASS, 30 passed;
                                                                                                  every own check passes;
                                                                                                  r29's databases
r31   3c984fe      sign-off        +0.060     0         +0.031    0         0      1.625 mm2    SIGNOFF FAIL, 29 passed;
                                                                                                  clock slew 158.93 ps;
                                                                                                  GDS antenna 2 gates over
r32   4860b1e      sign-off        +0.075     0         +0.032    0         0      1.625 mm2    SIGNOFF PASS, 30 passed;
                                                                                                  every own check passes
====  ===========  ==============  =========  ========  ========  ========  =====  ===========  ============================

n/m: not measured (see r03). The WNS and TNS of r07 are the flow's own at global route, its hold
the tree stage's. The DRC column of r08 is the deck's count, with the SRAMs as black boxes. The WNS
and TNS of r09 are the ECO session's own after its repair, before any routing. n/r: the DRC deck
did not run on r10 or r12. The WNS of r12 is the flow's own at global route, before the closing
repair. Std area of r08 is signoff's cell area, that of r11 the synthesized cells without
buffers, those of r13 to r15 signoff's cell area. The hold of r14 and r15 is the worst over the
corners, at fast. 391667b+: the working tree after that
commit, with every unit present but not yet committed. r16 is the function of release 1.1: the bench
with LINK_QUALITY checks failed 8 of its 10 runs on the 1.0 RTL and passed with the link quality
unit at the merge b5f6dba, with coverage, mutants (30 of 30, 20 of 20) and the datapath comparison.
The ECO's layout is not part of r16.

The WNS and hold of r17 and r18 are the ECO stage's own on the extraction of its first detailed
route, before the closing repair. Their DRC column is the router's count.

r19 is the first whole ``make signoff`` of release 1.1, in a clean clone whose build folder started
empty on a new machine. Its WNS and hold are sign-off's, the hold at slow in scan_shift, its DRC
column the deck's markers, and its std area sign-off's cell area. The stages before the closing
repair ran at earlier commits in the same folder (runs/r19_release_run.rst). r20 is the same clone at
92a003b, whose make redid the stages from the global route on, and its columns read as r19's.
r21 is one ``make signoff`` at 92a003b in a fresh clone whose build folder started empty, and its
columns read as r19's. The drc check with the deck's extra rules ran beside it on r20's GDS, which
is equal to r21's in cells and shapes (runs/r21_from_empty.rst).

r22 ran sign-off's power check alone on r21's final database and the project's power table and own
power flow on it (runs/r22_power_baseline.rst). r23 is one ``make signoff`` of release 1.2's first
attempt at 768d3d5 in a fresh clone whose build folder started empty. Its WNS and TNS are func_hi's at
the slow corner, its hold scan_shift's at the slow corner, and its std area sign-off's cell area
(runs/r23_attempt_one.rst).

r24 is one ``make signoff`` of 4d6c512 in a fresh clone whose build folder started empty. It stopped
in the closing repair's first round, so its columns come from the routed database that the repair
saves before it starts, judged by ``signoff run --only`` on a variant folder: WNS and TNS func_hi's
at slow, hold scan_shift's at slow, and the DRC column the router's count (runs/r24_fixed_tree.rst).

r25 is ``make cts`` of 80ded93 in a fresh clone with an empty build folder: the first placement of
the RTL with the three defect mends, with the DOUT buffer removal (188 buffers), stopped after the
clock tree stage. check-clock-tree-placed, with the clock wires counted since 6600faf, read 0.667 ns
of skew and 3.595 ns of insertion in func_hi at slow (latest at u_acq/working_energy[24]), 0.680 ns
in scan_shift at slow, and 0.631 ns in scan_shift at fast, so four of its six sessions failed. r24's
clock tree database, with the old RTL, read 0.552 ns and 3.13 to 3.30 ns by the same check.

r26 is ``make signoff`` of 7129b1c in a fresh clone with an empty build folder, the first layout of
the mended RTL through the closing repair's rounds (runs/r26_mended_rtl.rst). Its sign-off run was
cut short once and ran again on the same build at the same commit.

r27 to r30 are the closing ECO on r26's final database, each ``make signoff`` in a clone whose build
folder held r26's stages (runs/r27_closing_eco.rst). n/k: r27 to r29 ran earlier forms of the ECO
from commits that are not in the history. The WNS and TNS of r26 to r30 are sign-off's in func_hi at
the slow corner, the hold the worst over every mode and corner, the DRC column the deck's markers
(n/r where the drc check did not run), and the std area sign-off's cell area. r30 ran the
ECO at e927e81 and sign-off at df53a5e, which changes only a comment.

r31 is ``make full-final`` at 56d4ad4 in a fresh clone with an empty build folder, then the closing
ECO with an antenna diode at every SRAM input and at every gate that an SRAM output drives, and
``make signoff`` at 3c984fe (runs/r31_sram_diodes.rst). Its overflow is the closing global route's,
and its other columns read as r30's.

r32 is the closing ECO at 89187b9 on r31's full flow, in a fresh clone whose build folder held
r31's stages, and ``make signoff`` at 4860b1e (runs/r32_closing_slew.rst). Its columns read as
r31's.
