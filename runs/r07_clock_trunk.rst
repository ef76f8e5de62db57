r07 Designed clock trunk and the first global route of the tree
===============================================================

The first run of the clock tree stage in the Makefile (flow/clock_trunk.tcl, clock_balance.tcl and
post_cts.tcl) on a fresh detail placement of the r03 netlist, with the DOUT registers put at their SRAM
pins, followed by global routing. Everything ran at 8 threads. The figures of the tree stage use
placement parasitics with the clock wires estimated on Metal4, the slow corner and the flow's SDC.

Structure
---------

The trunk script removed one repair buffer from the clock nets, cloned the four gates over 512 sinks
into 12 gates (8 clones), and built the trunk and taps::

    [INFO FLW-0921] Core clock: 45 gates, 8 clones, 1411 free sinks.
    [INFO FLW-0923] u_sched\/rate_select$_DFFE_PN0N_ clocked from the first trunk node.
    [INFO FLW-0922] Trunk: 5 segments, 9 branch repeaters, 16 taps, 79 leaf nets.

The tree builder worked on the 79 leaf nets alone. The leaves then arrived between 1.78 and 4.21 ns.
Two rounds of padding put 512 buf_2 stages in front of the early core leaves, and 5 more in the afe
and host domains::

    [INFO FLW-0933] Clock core: leaves from 3.300125 to 3.6906250000000003 ns.
    [INFO FLW-0934] Test leg afe: leg at 1.2109320000000006 ns, registers at 2.6342947500000005 ns in shift, 8 pad stages.
    [INFO FLW-0934] Test leg host: leg at 1.3354740000000005 ns, registers at 2.57818125 ns in shift, 8 pad stages.

=====================================  ===============  ==============
figure (slow corner, estimate)         limit            r07
=====================================  ===============  ==============
latest core leaf (insertion)           3.0 ns           3.69 ns
spread of the core leaves              0.6 ns skew      0.39 ns
setup WNS after the tree's repair      0 ns             -0.657 ns
hold WNS after the tree's repair       0 ns             -0.670 ns
TNS                                    0 ns             -0.99 ns
=====================================  ===============  ==============

Diagnosis
---------

- The insertion delay misses the limit by about 0.7 ns at the slow corner. The two glitch-free
  muxes take 0.67 ns, the trunk and a tap 0.9 to 1.2 ns, and the tree builder's subtrees below the
  gates 0.6 to 1.0 ns. The spread of the leaves is then padded out, so every leaf ends at the latest.
  A shallower trunk and subtrees are the next step, not more padding.
- The first run of the tree stage did not converge. With test_mode free in the flow's SDC, the
  reset bypass and the mux legs were timed against the tree's mean arrival, paths that exist in no
  mode, and setup repair stalled at -8.4 ns on u_test_mux/leg1_sync0. From the tree on, the flow now
  reads constraints/flow_tree.sdc, which holds test_mode at 0.
- The rate select register feeds the leg synchronizers of the rate mux, which sample on the
  falling edge of the port clock at the root. From a padded leaf at 3.53 ns its path missed by
  1.2 ns. Clocked from the first trunk node, that path meets by a small margin, but the register's own
  input from the core misses by 0.66 ns, since it now captures 2.8 ns early. The path cannot meet
  both sides without a register at the mux in the RTL, and it stays open.
- The worst hold path is the mac_error output against mac_clk. The mac_clk leaf is not padded.

Global route
------------

With the flat 0.3 adjustment of r06 and the clock nets held to Metal4 and Metal5, the router disabled
the trunk's non-default rule net by net and still stopped after 30 iterations::

    Total          2602667        743996           28.59%             4 /  3 / 428
    [ERROR GRT-0116] Global routing finished with congestion.

The tree, its pads and the repair buffers raised the wire by a fifth over r06, and the overflow sat at
the mouth of the channel between chest_ram and deint_ram and on the macro edges. With the adjustment
at 0.2 and the clocks on Metal3 to Metal5 (flow/global_route.tcl), the same database routed with no
overflow and 6.50 m of wire::

    Total          3069484        677702           22.08%             0 /  0 /  0

Repair after global routing then took 765 s for hold (23 buffers, a few endpoints left under the
0.03 ns margin) and ended setup at -0.312 ns on u_vit/metrics/metric[6][25], which it held for its
last 30 iterations.

Trunk loads
-----------

With global-route parasitics, a trunk node that fed its branches' wires directly drove 0.40 pF and
took 0.553 ns::

     6    0.402    0.176    0.553    1.388 ^ clock_trunk_1/X (sg13g2_buf_16)

A study of the tree stage alone (same placement, 3 threads, not in the Makefile) started every branch
with a buffer at its trunk node. The latest core leaf moved from 3.69 to 3.46 ns and the spread of the
leaves from 0.39 to 0.25 ns. A larger distance between the tree builder's buffers (300 um instead of
100) gave 3.62 ns and was dropped. The branch buffers go into the next run of the tree. Neither
change reaches 3.0 ns, which needs shallower subtrees below the gates.

Netlist names
-------------

signoff's gatesim check, run on the global-route database, could not read the final netlist::

    final.v:408492: ERROR: Failed to detect width for identifier \clock_mac!

The trunk script named each new net like the buffer driving it, and the core clock net kept the
name mac_clk from the RTL, beside the mac_clk port on its own buffer. flow/final_database.tcl now
renames such nets before the final database is written, and connects the supply pins of the antenna
diodes and late repair buffers (12,682 pins on no supply net, found by the grid check). On a copy of
the global-route database with both edits, gatesim (18 of 18), grid, equiv and structure pass.
