r24: release 1.2 with r23's fixes, stopped in routing
=====================================================

r24 is ``make signoff`` in a clean clone of commit 4d6c512 with an empty build folder. That commit
holds attempt 1 of the power recovery and the flow fixes for the items that r23 left open. The run
stopped in the route stage, in the first round of the closing repair, so it has no final database,
no GDS and no verdict of the sign-off command. The figures below come from the clock tree stage's
database and from the routed database that the closing repair saves before it starts
(5_2_route_unrepaired.odb). None of them is a sign-off figure.

What changed since r23
----------------------

- The leaf walk of the clock balance passes through the pads behind a gate. In r23 it stopped at the
  first pad behind an afe gate, read those leaves at their pads and padded them 48 stages deep. The
  afe balance now adds 14 stages, and its leaves lie within 1.86 to 1.94 ns in the flow's estimate.
- The test legs of the afe and host muxes are balanced in the flow's view of scan_shift, where the
  core and both sides run on scan_clk, to the middle of the core's spread. The afe leg took 2 pad
  stages and the host leg 7.
- The first synchronizer of the clk_hi leg of the rate mux takes its falling edge through twelve buf_2
  stages, about 1.2 ns at the slow corner, for the rate select's half-period path.
- The flow holds the SRAM outputs to 56 fF from the clock tree stage on.
- The rate switch self test runs at the fast corner.
- Pins stand where release 1.1 put them (bf774fb), and the crossing entries name the full
  synthesis's flops.

What ran
--------

- ``make signoff`` from empty, 8 threads (14 for routing), beside a CI run and unit benches at low
  priority. Stage times: netlist 239 s, synthesis 13 s, floorplan 67 s, placement 495 s, detailed
  placement 154 s, clock tree 525 s. Global routing took 23 minutes, with no overflow after ten extra
  iterations, and the first detailed route and two antenna rounds ended with no violation.
- The closing repair found 36 misses on the routed design (flow's extraction: setup -0.026 ns and
  hold -0.009 ns at slow), and its first round inserted or resized 127 cells. Its incremental global
  route then stopped with GRT-0116, congestion, and the route stage failed after 1 h 49 min. The round
  wrote no congestion report before it stopped. Among the round's changes were buffers on 14 nets over
  the flow's new 56 fF limit at SRAM outputs, whose pins lie in the densest part of the layout, but
  which gcells overflowed is not known.
- ``signoff run --only slack,clocks,electrical,power`` with the routed database before the closing
  repair as the final database, in a variant folder of the build. The power check's gate-level run
  failed there at once, since that database still holds the core clock net under the name mac_clk,
  which the final stage renames (flow/final_database.tcl). Written out, the name joins the port and
  closes a loop through the whole tree. A copy with the final stage's renaming was judged again (power
  and equiv).
- The project's clock tree check with extracted parasitics on the same routed database, and the
  placed check on the clock tree stage's database.
- The project's own power flow on the clock tree stage's database, with placement parasitics.

Clock tree
----------

==================  ==========  ==========  ==========================================
mode, corner        skew        insertion   latest pin
==================  ==========  ==========  ==========================================
func_hi slow        0.409 ns    2.624 ns    u_vit/metrics/metric[59][2]
func_hi fast        0.288 ns    1.298 ns    u_vit/metrics/metric[59][2]
func_lo slow        0.409 ns    2.638 ns    u_vit/metrics/metric[59][2]
func_lo fast        0.288 ns    1.304 ns    u_vit/metrics/metric[59][2]
scan_shift slow     0.409 ns    2.479 ns    u_vit/metrics/metric[59][2]
scan_shift fast     0.288 ns    1.236 ns    u_vit/metrics/metric[59][2]
==================  ==========  ==========  ==========================================

These are check-clock-tree's sessions on the routed database before the closing repair, with
extracted parasitics. All six pass. r23 read 0.584 ns in func_hi and 0.792 ns in scan_shift at slow.

The placed check (check-clock-tree-placed) had a fault, fixed after this run in 6600faf. It
estimated parasitics before it propagated the clocks, and the estimate leaves out the nets of ideal
clocks, so every clock net was timed as bare pin load. Its figures in r20 and r23, and its passes,
read too little insertion and skew. On r24's clock tree database the faulty check read 0.683 ns of
skew in scan_shift at slow (host registers latest) and passed the other five sessions. The fixed check
reads 0.552 ns of skew at slow and 0.447 ns at fast in every mode, and 3.131 to 3.297 ns of insertion
at slow, over the 3.0 ns limit. On the routed database the same tree reads 2.64 ns, so the placement
estimate of the trunk and the distribution tree, which are routed at double width, reads about 0.5 ns
long. Along the latest pin the distribution tree alone takes 1.209 ns, and 0.818 ns along the
earliest, so its arms differ by 0.39 ns before any pad.

Timing
------

On the routed database before the closing repair, by the sign-off command:

========================  ==================  ==================  ==================
setup / hold WNS (ns)     slow                typical             fast
========================  ==================  ==================  ==================
func_hi                   -0.026 / -0.009     +2.270 / +0.007     +2.818 / -0.022
func_lo                   +1.466 / -0.009     +2.306 / +0.007     +2.813 / -0.022
scan_shift                +3.014 / -0.009     +3.264 / +0.007     +3.399 / -0.028
========================  ==================  ==================  ==================

- The rate select's half-period path, r23's worst setup at -0.731 ns, no longer misses. The command
  asked for the func_lo setup row of the pending list to be removed, since nothing fails under it.
- The worst setup is u_vit/metrics/metric[6][0] to u_vit/best/stage_best[12], one endpoint.
- Hold misses on 1 to 4 endpoints by at most 0.028 ns: into chest_ram A_DIN[37], ring2 A_ADDR[3],
  and u_regs/lqi_acknowledge into the host side's acknowledge synchronizer in scan_shift. The afe_data
  paths into the input FIFO, r23's 527 hold misses in scan_shift, no longer miss.
- These are the misses that the closing repair exists to remove. It did not finish.

Clock slew
----------

The clocks check passed 24 of its 27 items. Two clock pins of the afe synchronizers read 151.21 ps
of slew at the typical corner in every mode against 150 ps, u_afe_fifo/write_reset/stage1 the
worst (r23: 172 ps). The closing repair buffers the far sinks of clock nets over 120 ps at slow, and
its first round had done so on three nets when it stopped.

Electrical
----------

One SRAM output is over its limit at the slow corner in every mode: u_ring_ctrl/ring3/memory
A_DOUT[60] drives 65.17 fF against 64 fF. Its net runs 210 um along the SRAM's top edge to a wire
buffer (wire40087, buf_4), which drives a second one 280 um further on. The repair before detailed
placement had buffered the net toward its register's first place, and the detailed placement stage
then moved the register to the pin and left the buffers where they stood, so the net runs out and
back. The 56 fF limit, set from the clock tree stage on, did not take that net below the limit before
routing. 80ded93 removes those buffers at the stage that moves the registers: 170 of them on r24's
placement, after which each of the 544 DOUT nets drives its register's D pin alone.

Power
-----

Sign-off's power check alone, on a copy of the routed database before the closing repair with the
final stage's net renaming, reads 26.757 mW on the workload (goal 27.8 mW). The equiv check passed on
the same copy (6 of 6). ``make power-report`` on that run:

=============  ======  ======  ======
group          1.1     r23     r24
=============  ======  ======  ======
clock          21.075  13.221  13.086
sequential     10.874  10.857  10.857
combinational   1.778   1.779   1.774
macro           1.040   1.040   1.040
total          34.766  26.897  26.757
=============  ======  ======  ======

=======================  =========  ======
segment                  r24 cells  r24 mW
=======================  =========  ======
trunk                            2   0.092
distribution                    26   1.247
tap                             88   1.357
pads before gates                0   0.000
pads before free leaves        136   0.481
gate                           401   0.799
pads behind gates              138   0.015
below the gate                 752   0.597
leaf                          2654   1.506
free-running leaves            591   6.664
test legs                       11   0.063
forwarded clock                  1   0.015
clock muxes                     26   0.057
afe_clk domain                 306   0.142
host_clk domain                 24   0.051
total                         5156  13.086
=======================  =========  ======

The report now names the test legs, the forwarded clock and the muxes apart, which r23's table
counted together as one row (0.085 mW) and the side domains as another (0.208 mW).

The project's own power flow on the clock tree stage's database, placement parasitics:

==========================  =======  =======
run                         r23 CTS  r24 CTS
==========================  =======  =======
workload                    26.74    26.65
listening, 4 ch, 120 MHz    23.18    23.08
listening, 2 ch, 60 MHz     11.74    11.70
==========================  =======  =======

In mW. Both attempts meet the goal of 27.8 mW and both listening targets (24.1 and 12.2 mW) by this
measure.

Outcome
-------

At routing, before the repair, the run closed two of r23's open items (the rate select's setup and
the scan_shift hold at the input FIFO) and the tree check's skew in scan_shift, and it brought the
afe clock slew from 172 to 151 ps. It left five things open: the closing repair's congestion stop,
one SRAM output over its capacitance limit, two clock pins 1.2 ps over the slew limit, the placed
check's insertion at slow once the check counts the clock wires, and the small hold and setup residue
that the repair would have taken. Release 1.2 is not signed off.
