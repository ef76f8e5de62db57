r05 Stock clock tree on the legalized placement
===============================================

An exploratory run, outside the Makefile and at 6 threads: ORFS detailed placement (3_4, 3_5) and its
stock clock tree (4_1_cts, CTS_CLUSTER_SIZE 8, CTS_BUF_DISTANCE 100) on the placement of r03, without
the plan's trunk. The reports use placement parasitics, the slow and fast corners loaded together, and
the flow's SDC. It took 3.5 minutes of placement and 12.5 minutes of tree.

The tree builder treats each clock gate's output as a net of its own (54 gated nets, from 1 to 576
sinks) and balances nothing across them::

    [INFO CTS-0010]  Clock net "u_vit\/metric_clock" has 576 sinks.
    [INFO CTS-0011]  Clock net "u_ring_ctrl\/g_ring\[0\].ring_gate\/gated_clock_regs" for registers has 64 sinks.

    Clock clk_hi rise -> rise
       1.45         network latency u_acq/cordic_live$_DFF_PN0_/CLK
               7.95 network latency u_fft/rotate_data_in[52]$_DFF_P_/CLK
               6.49 skew

    worst slack max -10.52
    worst slack min -3.01

==============================  ==============  ===============
figure                          limit           r05
==============================  ==============  ===============
insertion delay, clk_hi         3.0 ns          7.95 ns
skew, clk_hi                    0.6 ns          6.49 ns
setup WNS, slow                 0 ns            -10.52 ns
hold WNS                        0 ns            -3.01 ns
==============================  ==============  ===============

Diagnosis. The stock tree cannot serve this design. It gives every gated net its own subtree from
wherever the gate landed, with up to 8 ns of insertion, and never balances the gated subtrees against
each other or against the free-running leaves. The plan's structure (DR-9) answers exactly this: a trunk
from the southwest muxes to the far northeast cluster, the clock gates placed at the taps, each
driving one strong buffer, and the builder working only below the taps with the tap nets listed. That
trunk script is the next work. The timing figures here are not judged further, since they follow from
the tree.

Later reading. The project's clock tree check (scripts/check_clock_tree.tcl), with one corner loaded
in each session and placement parasitics, reads 2.686 ns of skew and 4.352 ns of insertion at the slow
corner on this database, and 1.167 and 1.898 ns at the fast one. The figures in the table above came
from report_clock_skew and the flow's report with both corners loaded together, which mixes their
latencies. Either way the stock tree fails both limits.
