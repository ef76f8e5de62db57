r12 Leaf-cluster clock tree, scan_shift hold view, and the closing repair routed by make
=========================================================================================

The first run of the layout that ``make final`` builds with no hand step, at commit c8822b8. It
carries the registered sample counts and the NAND-NAND clock muxes (RTL), the flop arrays named per
element (synthesis, r11), the outline held as constants, the clock tree rebuilt from leaf clusters,
the hold repair in a scan_shift view at the tree stage, and the closing repair on extracted
parasitics inside the router's session.

The content stamps reused the synthesis, floorplan and placement that the same inputs had produced
earlier the same day. The netlist stage ran again after a comment changed in the array register hook
and gave the same synthesized netlist, so every later stamp held. Every stage from the clock tree on
ran at commit c8822b8.

Placement
---------

The placed design passes the floorplan check, 351 of 351 items, with the die and core as the flow
settings give them and a starting utilization of 52.3%. The scan chains hold 1,314 to 1,315 flops.

Clock tree
----------

The tree stage built 71 leaf clusters with 349 gate clones and 474 leaf nets, a trunk of two
segments and five arms at the top of the tree. Its balance padded the leaves with 597 buf_2 stages
to the 2.6 ns target of the flow's estimate, and left them from 2.516 to 2.676 ns there. The test
legs took 3 (afe) and 5 (host) pad stages.

The clock tree check on the tree stage's database, with placement parasitics:

==================  ==========  ==========  ================================================
mode, corner        skew        insertion   latest pin
==================  ==========  ==========  ================================================
func_hi slow        0.278 ns    1.840 ns    u_comb/combined_real[7]
func_hi fast        0.122 ns    0.799 ns    u_comb/combined_real[7]
func_lo slow        0.278 ns    1.852 ns    u_comb/combined_real[7]
func_lo fast        0.122 ns    0.804 ns    u_comb/combined_real[7]
scan_shift slow     0.513 ns    1.943 ns    u_regs/host_side/request_data[9]
scan_shift fast     0.220 ns    0.840 ns    u_regs/host_side/request_data[9]
==================  ==========  ==========  ================================================

Segments of the path to the latest pin in func_hi at the slow corner, against the budget of the
specification (Clock budget):

=======================  ===========  ==========
segment                  r12          budget
=======================  ===========  ==========
rate and test muxes      0.301 ns     0.30 ns
trunk                    0.242 ns     0.30 ns
distribution             0.372 ns     0.75 ns
tap buffer               0.109 ns     0.15 ns
pads                     0.201 ns     0.35 ns
gate and leaf buffer     0.353 ns     0.40 ns
below the leaf buffer    0.261 ns     0.45 ns
total                    1.840 ns     2.70 ns
=======================  ===========  ==========

The earliest pin is an SRAM clock, u_vit/surv_ram, at 1.562 ns after 0.423 ns of pads. In
scan_shift the host side comes 0.2 ns later than the core's latest pin, and that sets the skew. The
flow's balance estimate put it on the target, so the two estimates differ by about 0.2 ns on that
short path.

The scan_shift view found 437 hold misses after the func_hi repair, the FIFO pointer synchronizers
and the host side into the core among them, and inserted 621 hold buffers. The func_hi repair that
followed found 4 hold misses and inserted 4 buffers.

Global and detailed routing
---------------------------

Global routing ended with no overflow and 21.52% usage, 6.34 m of routes. Its repair left one path
short at the slow corner in the flow's two-corner view, -0.329 ns into u_rate_mux/leg0_sync0 from
the rate select register. A one-corner session on the same database reads -0.411 ns there. The
register's leaf carries three pad stages, and from its placed spot two repeaters carry the select
to the muxes at the clock pins, 0.44 ns of the path. The hold repair after global routing inserted
9 buffers and left mac_data[2] at -0.109 ns in that view.

The detailed router found 39,806 violations after its first pass and none after its seventh, in
3,485 s at 14 threads. Antenna repair then found 4 nets and 1 net in two rounds, each routed clean.

Closing repair
--------------

The repair in the router's session read -2.766 ns of setup and -0.285 ns of hold at the slow corner,
and -0.300 ns of hold at the fast corner, on the extracted routed database. repair_design buffered
and sized 251 nets, and the setup repair reached +0.070 ns in its own view with one endpoint inside
its 0.1 ns margin, u_rate_mux/leg0_sync0. The hold repair then went from -0.243 ns (u_mac_out/mac_valid)
to +0.051 ns with 7 buffers. No clock sink saw more than 120 ps of slew, so no clock net needed a
sink buffer. 338 cells were new or resized, and the router took their changes in the same session
without a stop (DRT-1010 did not recur).

The router's pass over the changes came down from 13,060 violations to 78 in its first seven
iterations and was still working on them when the session's runs were stopped, so r12 has no final
database yet. Its fill, final report and GDS, the sign-off command's judgement, the own checks on
the routed design, the hand-off views and the gate-level rate switch on r12 have not run. ``make
final`` resumes from the routing stage, whose inputs are unchanged.

Not yet in the flow
-------------------

- The rate select register placed beside the muxes. On this placement it brings the half-cycle
  path to -0.009 ns at the tree stage, against -0.411 ns at global routing in r12.
- The top node of the tree drives its five arms directly, 0.608 pF, and the arm after it took
  0.536 ns at global routing. Each arm wants a buffer of its own at the top node.
