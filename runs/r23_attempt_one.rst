r23: first full run of release 1.2
==================================

r23 is ``make signoff`` in a clean clone of commit 768d3d5 with an empty build folder. That commit
holds attempt 1 of the power recovery, the link quality unit's pipeline stage, and the change of the
layout from 1.1's ECO to a full implementation of the current RTL on 1.1's footprint. The power goal
is met, but the run is not signed off, since five checks failed. Commit bf774fb fixes two of them.

What ran
--------

- ``make signoff`` from empty, 8 threads (14 for routing). Stage times: netlist 173 s, synthesis 7 s,
  floorplan 36 s, placement 334 s, detailed placement 110 s, clock tree 403 s, routing 9,944 s, final
  284 s, then the sign-off command and the project's own checks side by side. Global routing had no
  overflow, and the detailed router and its closing repair rounds ended with no violation.
- The verdict::

    SIGNOFF FAIL geode_rxbb (not signed off): 25 passed; failed: crossings, frozen, slack, clocks,
    electrical; not applicable: rebuilt, levels, faults, record

- The drc check with the deck's extra rules, by the recipe of ``make drc-extra`` (its copy of the
  configuration, run by hand beside the sign-off run so that make did not walk the stages twice) on
  r23's GDS. It passed 3 of 3 items, ran 862 KLayout rules and found no marker, in 4,011 s. The SRAMs
  are the kit's black boxes, and density was not part of it.
- The project's own power flow on r23's clock tree database (placement parasitics) and on its final
  database (extracted parasitics), for the workload and both listening runs.

Attempt 1
---------

The power table of 1.1 (r22) put 11.33 mW in the free-running leaves, where the tree builder had
placed buf_16 at every level, and 2.50 mW in tap buffers that drove 34 mm of wire to the gates.
Attempt 1 changed the tree below the distribution and nothing above it.

- The tree builder chooses from buf_4 and buf_8, and the leaf, free-leaf, tap and split buffers are
  buf_8. The builder in fact placed buf_8 everywhere.
- Each leaf buffer stands beside its gate at the tap, so the wire from the tap to the registers
  toggles only while the gate is open.
- On a gated leaf the pads stand behind the gate.
- The gates, their clones and every enable are those of release 1.1.

After the clock tree stage, on the placement estimate with the activity of the stage's own netlist,
attempt 1 read 26.74 mW on the workload against 34.55 mW for 1.1 by the same method, 23.18 mW
listening on four channels at 120 MHz (30.07) and 11.74 mW on two channels at 60 MHz (15.17). That
met the goal and both listening targets, so the attempt went on to routing.

Power
-----

Sign-off's figure on the workload is 26.897 mW, against the goal of 27.8 mW and 1.1's 34.766 mW. The
goals check passed all six items.

=============  ======  ======
group          1.1     1.2
=============  ======  ======
clock          21.075  13.221
sequential     10.874  10.857
combinational   1.778   1.779
macro           1.040   1.040
total          34.766  26.897
=============  ======  ======

=======================  =========  ======  =========  ======
segment                  1.1 cells  1.1 mW  1.2 cells  1.2 mW
=======================  =========  ======  =========  ======
trunk                            2   0.115          2   0.097
distribution                    26   1.390         26   1.280
tap                             85   2.502         89   1.380
pads before gates              105   0.355          0   0.000
pads before free leaves        110   0.506         99   0.354
gate                           405   0.845        395   0.791
pads behind gates                0   0.000         80   0.013
below the gate                 816   1.226        775   0.603
leaf                          2488   2.481       2617   1.545
free-running leaves            587  11.329        621   6.866
muxes, legs and mac_clk         23   0.091         21   0.085
afe_clk and host_clk           291   0.235        376   0.208
total                         4938  21.075       5101  13.221
=======================  =========  ======  =========  ======

Both are ``make power-report`` on sign-off's own power run (r21's for 1.1, r23's for 1.2).

The project's own figures, with extracted parasitics, are not sign-off figures:

==========================  ======  ======  ========
run                         1.1     1.2     change
==========================  ======  ======  ========
listening, 4 ch, 120 MHz    30.173  23.210  -23.1%
listening, 2 ch, 60 MHz     15.217  11.754  -22.8%
==========================  ======  ======  ========

Both meet the project's target of a fifth below 1.1.

- The free-running leaves are still the largest item of the tree at 6.87 mW. The builder put up to
  19 buf_8 on a leaf of about 60 registers, an H-tree of branch buffers above clusters of eight, and
  926 dummy loads.
- The 1,511 free-running registers draw the same 7.3 mW as in 1.1. Gates for those that hold most of
  the time are the next item of the budget (Power budget, in the specification).

Timing
------

========================  ==================  ==================  ==================
setup / hold WNS (ns)     slow                typical             fast
========================  ==================  ==================  ==================
func_hi                   -0.731 / +0.148     +1.019 / +0.090     +1.991 / +0.047
func_lo                   -0.727 / +0.148     +1.021 / +0.090     +1.991 / +0.047
scan_shift                +2.973 / -0.330     +3.242 / -0.226     +3.387 / -0.167
========================  ==================  ==================  ==================

- Setup misses at the slow corner on one path only, u_sched/rate_select to u_rate_mux/leg0_sync0/D,
  the half-period path into the falling-edge leg synchronizer (3 endpoints in func_hi, 1 in func_lo).
  The link quality unit's paths, 1.1's worst, no longer appear.
- Hold misses in scan_shift on 527 endpoints, from afe_data to the input FIFO's word registers. In
  shift those registers take the core clock through the afe test leg, their gate, seven buf_2 pads
  and three buf_8 levels, about 2.9 ns at the slow corner against a core mean near 2.14 ns, and the
  flow's hold repair in scan_shift did not reach these input paths.

Own checks
----------

The project's own checks ran beside the command in the same ``make signoff``, which ended ``signoff:
4 failed``, the command's verdict among them.

===============================  ======  =========================================================
check                            result  what it read
===============================  ======  =========================================================
check-rate-switch                pass    both corners, samples and frames as the model decodes
check-rate-switch-selftest       fail    the planted fault no longer gives its expected short
                                         high phase at u_rate_mux/merge on this layout
check-rate-switch-rtl            pass
check-rate-switch-rtl-selftest   pass
check-clock-tree                 fail    scan_shift at slow: 0.792 ns of skew, latest at
                                         u_afe_fifo/g_word[3].word[65] through the afe gate, 0.847
                                         ns of pads and 0.481 ns below them; the other five
                                         sessions pass, func_hi at slow 0.584 / 2.793 ns
check-clock-tree-selftest        pass
check-clock-tree-placed          fail    scan_shift at slow: 0.868 ns of skew at the same
                                         registers; the other five sessions pass
check-topmetal2, its self test   pass
check-floorplan-final            pass
check-scan-flush, its self test  pass
check-four-state, its self test  pass
===============================  ======  =========================================================

The placed tree check of attempt 1 passed on the clock tree database of its first trial (0.481 ns in
scan_shift at slow), which had 1.1's RTL. The release clone's own clock tree database, with the link
quality unit's pipeline stage, was not checked before its routing started, and there the afe leaves
came out 0.868 ns apart from the core in scan_shift. The same skew is the cause of the scan_shift hold
misses below.

Failures and their state
------------------------

=============  ==============================================================  ====================
check          what failed                                                     state
=============  ==============================================================  ====================
frozen         122 pins moved and 113 changed their order, since the full      fixed in bf774fb,
               flow's IO placer placed them again. Placement (the SRAMs) and   frozen passed 4 of 4
               the outline held.                                               on a placed database
crossings      1.1's entries named the ECO netlist's flops. The full           fixed in bf774fb,
               synthesis keeps u_afe_fifo.write_binary[3] and                  crossings passed on
               u_regs.lqi_acknowledge instead.                                 r23's netlist
slack          rate_select setup at slow, and afe_data hold in scan_shift      open
clocks         clock-pin slew 172 ps against 150 ps at the typical corner on   open
               two afe synchronizer flops
electrical     u_ring_ctrl/ring1/memory/A_DOUT[34] drives 64.92 fF against     open
               64 fF at the slow corner
=============  ==============================================================  ====================

Layout
------

runs/r23_routed.png is r23's routed layout, drawn by flow/save_image.py from its final DEF with the
layers that ``make final-image`` shows. The outline and the SRAMs are 1.1's. The afe pins on the west
edge and the register port on the south edge stand where the IO placer put them in this run.

The run left two untracked files with garbled names in the clone's root, from a congestion report of
the closing repair's incremental global route, as release 1.0 listed. Neither name holds a path
separator, so the run went on. runs/signoff.csv stays release 1.1's, since r23 is not a release.
``.ci/run`` passed from a clean clone of 6b8ad8c with an empty HOME and an empty build folder (``ci: 5
passed, 0 failed``, 901 s).
