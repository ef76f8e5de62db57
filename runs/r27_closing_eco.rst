r27 to r30: the closing ECO on r26's final database
===================================================

The closing ECO (flow/closing) starts from the full flow's final database, which is r26's, and
mends the misses that r26's sign-off and its clock tree check read (runs/r26_mended_rtl.rst). The
edits script changes a handful of cells and nets, the route stages of flow/eco repair and route the
touched nets alone with every other cell locked, and the stock final stages write the database,
parasitics and GDS that sign-off reads.

r27, r28 and r29 ran earlier forms of the ECO, each ``make signoff`` in a clone whose build folder
held r26's, from commits that are not in the history. r30 is ``make final`` of commit e927e81, whose
edits script was written from r29's logs and databases, and ``make signoff`` of df53a5e, which
changes only a comment of that script. Its insertion database has r29's sha256, and so has each
stage's database after it (below).

Edits
-----

flow/closing/edits.tcl stops when a cell, master or net that it names is not the one it expects.

=========================  ==================================================  ================================
miss in r26                edit                                                new cells
=========================  ==================================================  ================================
setup -0.438 ns at         a buffer beside the sg13g2_xnor2_1 that drove a     closing_setup_buffer (buf_8)
u_derot/branch1/x[1][18]   wire buffer about 380 um away
hold -0.057 and -0.003 ns  a delay cell before the scan data input of          closing_hold_delay_0 and _1
at two SCD pins            sample_data[56] and of write_binary[1]              (dlygate4sd3_1)
slew 0.624 ns at           a buffer after the sg13g2_o21ai_1 that drives it    closing_slew_buffer (buf_4)
fft_bank0 A_ADDR[4]
clock slew 154.8 ps at     both CLK pins move from clock_sink_buffer_4, 600    none
two afe_fifo pins          um away, to free-running afe leaves about 250 um
                           away
skew 0.693 ns and          clock_tap_27_0 hangs on clock_tree_24 through two   closing_tap_pad_0 and _1 (buf_2)
insertion 3.011 ns         pads, instead of on clock_tree_16 round two SRAMs
=========================  ==================================================  ================================

The global route stage's repair adds one hold buffer on a touched net (hold43664), so the ECO adds
seven cells and touches 16 nets, 9 of them with routes of the start. The detailed route stage's
antenna round adds one diode.

Runs
----

=====  ===============================================  ====================================================
run    ECO                                              outcome
=====  ===============================================  ====================================================
r27    the first four edits, and a buf_8 leaf buffer    sign-off stopped after its timing checks: setup
       beside the two afe_fifo clock pins               -0.061 ns at u_derot/branch1/y[1][19] (2 endpoints),
                                                        hold -0.013 ns at u_fft/rotate_data_in[42] at fast;
                                                        the SRAM address slew met
r28    r27's edits and the tap 27 move                  SIGNOFF PASS, 30 passed; check-clock-tree failed in
                                                        scan_shift at slow, 0.758 ns of skew, the latest
                                                        pins write_gray[2] and write_binary[1] behind the
                                                        new leaf buffer at 2.915 ns
r29    the leaf buffer dropped, the two clock pins      SIGNOFF PASS, 30 passed, and every own check passed
       moved to the afe leaves
r30    r29's edits at e927e81 and df53a5e               SIGNOFF PASS, 30 passed, and every own check passed;
                                                        every database equal to r29's
=====  ===============================================  ====================================================

Stage times of r30 at 12 threads: edits 9 s, global route 347 s, detailed route 1,259 s, fill 17 s.
The final stage did not run, since its inputs were r29's by content.

r30
---

What ran
~~~~~~~~

- ``make final`` at e927e81 in a clone whose build folder was a copy of r29's. Every stage of the full
  flow was current by content. The ECO's stages ran again, since their scripts had changed, and the
  database that each wrote has the sha256 of r29's: 5_0_insert.odb, 5_1_grt.odb,
  5_2_route_unrepaired.odb, 5_route.odb and 5_route.sdc. The final stage's stamp then matched, so
  6_final.odb, its SPEF and its GDS are r29's.
- The detailed route's first pass left 470 violations and cleared them in three more. One net broke
  the antenna rule, took a diode and was routed again, and the second route and antenna check ended
  with none.
- ``make signoff`` at df53a5e. The edits stage ran again for its changed comment and wrote the same
  database, so no later stage ran.
- The project's own power flow (``make power-own-all``) on the final database with its SPEF.

Sign-off
~~~~~~~~

::

    SIGNOFF PASS geode_rxbb: 30 passed; not applicable: rebuilt, levels, faults, record

WNS from the command's timing tables, setup / hold in ns:

==========  ==================  ==================  ==================
mode        slow                typical             fast
==========  ==================  ==================  ==================
func_hi     +0.123 / +0.147     +2.295 / +0.090     +2.795 / +0.051
func_lo     +1.464 / +0.147     +2.282 / +0.090     +2.788 / +0.051
scan_shift  +3.005 / +0.029     +3.259 / +0.035     +3.396 / +0.015
==========  ==================  ==================  ==================

Power on the workload reads 26.895 mW against the goal of 27.8 mW. The cell area is 1.6086 mm2 and
the wire length 4.957 m.

Own checks
~~~~~~~~~~

Every own check and its self test passed. check-clock-tree, on extracted parasitics:

==================  ==========  ==========  =================================================
session             skew        insertion   latest pin
==================  ==========  ==========  =================================================
func_hi slow        0.475 ns    2.783 ns    u_ring_ctrl/ring_enable_last[2]
func_hi fast        0.282 ns    1.386 ns    u_comb/pilot_imaginary[33]
func_lo slow        0.475 ns    2.802 ns    u_ring_ctrl/ring_enable_last[2]
func_lo fast        0.282 ns    1.394 ns    u_comb/pilot_imaginary[33]
scan_shift slow     0.556 ns    2.714 ns    u_afe_fifo/write_reset/stage1
scan_shift fast     0.282 ns    1.322 ns    u_comb/pilot_imaginary[33]
==================  ==========  ==========  =================================================

The own power flow on the final database and its SPEF, typical corner:

==========================  ==========  ========
run                         r30         target
==========================  ==========  ========
workload                    26.81 mW    27.8 mW
listening, 4 ch, 120 MHz    23.32 mW    24.1 mW
listening, 2 ch, 60 MHz     11.84 mW    12.2 mW
==========================  ==========  ========

Outcome
-------

The mended RTL's layout is signed off at df53a5e, and the project's own checks pass on it. The
build held r26's stages, so the commit has not yet been built from an empty folder.
