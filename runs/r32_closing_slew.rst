r32: the closing ECO with the clock slew and the two gates mended
=================================================================

r31's sign-off failed clocks on 158.93 ps of clock slew at u_afe_fifo/write_reset/stage1, and the
GDS antenna check found two standard-cell gates over the limit (runs/r31_sram_diodes.rst). The
closing edits now mend both.

- The four router diodes beside write_binary[1] and write_gray[2] move with those flops' clock pins
  to the afe leaf nets, ANTENNA_312 and ANTENNA_314 to clknet_3_5__leaf_clock_afe_free and
  ANTENNA_313 and ANTENNA_315 to clknet_3_4__leaf_clock_afe_free. clock_sink_net_4 keeps its four
  near sinks and the two diode pairs beside them.
- hold43172/A (net _133890_) and clock_gate_clone_115/SCE (net42717) each get an sg13g2_antennanp,
  closing_gate_diode_0 and closing_gate_diode_1, which legalization put four rows and one row
  from their gates.

What ran
--------

``make final`` at 89187b9 in a fresh clone whose build folder held r31's stages. make found the full
flow current by content, so only the closing ECO's stages ran, at 12 threads.

=================  ==========  ===========================================================
stage              time        result
=================  ==========  ===========================================================
edits              13 s        2,994 cells added, diodes moved 67.4 um at most
global route       458 s       overflow 0, one hold buffer, 2,887 nets touched
detailed route     3,397 s     3,870 violations to 0, antenna rounds on 6, 1 and 1 nets,
                               then 0 violations and no antenna fault
fill               21 s        a diode within 79.4 um of each of the 2,986 SRAM pins and gates
final              335 s       GDS written
=================  ==========  ===========================================================

Sign-off
--------

``make signoff`` at 4860b1e ran on this build, with uncommitted edits to run records only in the
clone. It ended::

    SIGNOFF PASS geode_rxbb: 30 passed; not applicable: rebuilt, levels, faults, record

The antenna check passed with the note that nothing fails under the pending row. Every own check and
its self test passed in the same run. check-antenna-gds found no gate over the limit of 200 in the
closing ECO's GDS.

==================================  ==============================================
figure                              r32
==================================  ==============================================
setup slack, slow corner            +0.075 ns (func_hi), +1.435 ns (func_lo),
                                    +3.005 ns (scan_shift)
hold slack, every mode and corner   +0.032 ns (scan_shift, fast)
clock slew, worst pin               94.09 ps
power on the workload               26.929 mW
cell area                           1.6249 mm2
DRC deck, main rules                0 markers
IR drop                             0.096%
==================================  ==============================================

check-clock-tree on the routed tree, slow corner:

==================  ==========  ==========  ====================================
session             skew        insertion   latest sink
==================  ==========  ==========  ====================================
func_hi slow        0.506 ns    2.817 ns    u_ring_ctrl/ring_enable_last[2]
func_lo slow        0.506 ns    2.836 ns    u_ring_ctrl/ring_enable_last[2]
scan_shift slow     0.506 ns    2.666 ns    u_ring_ctrl/ring_enable_last[2]
==================  ==========  ==========  ====================================

After sign-off
--------------

- ``make views`` wrote every hand-off view from the closing ECO's final database, and ``make
  views-readback`` read them back with 16 of 16 checks.
- ``make power-own-all`` with the closing ECO's final database and its 6_final.spef, at the typical
  corner, read 26.85 mW on the workload, 23.35 mW listening on four channels at 120 MHz and
  11.85 mW on two at 60 MHz.
- ``make final-image`` drew runs/routed.png from the closing ECO's final DEF.
- ``make power-report`` stopped with "clock cell closing_tap_pad_0 stands above the gates and matches
  no segment". Its table has no segment for the pads that the clock tap edit adds.
