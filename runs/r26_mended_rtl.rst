r26: the mended RTL laid out, from an empty build folder
========================================================

r26 is ``make signoff`` in a clean clone of commit 7129b1c with an empty build folder. That commit
holds the power recovery of r24's run, the mends of three RTL defects (acquisition bursts, and the
host and core reset crossings of the register port) with their tests, and the flow and check fixes
listed below. It is the first layout of the mended RTL, and its closing repair finished the rounds
where r24's had stopped. Its route stage took 16,580 s and its final stage 387 s. The sign-off
run that the session stop cut short ran again on the same build at the same commit, and its verdict
and the own checks are under Sign-off below. The other figures are the flow's and the project's own.

What changed since r24
----------------------

- RTL: acquisition keeps two samples a channel and picks channels in turn. The register port's held
  request words and the core's read word have no reset, and the core reset reaches the host side's
  handshake only through a resynchronizer in host_clk.
- The detailed placement stage removes the wire buffers that placement's repair left between each
  SRAM output and its register once the register moved to the pin (188 on this placement).
- The closing repair's incremental global route finishes over capacity with a warning (GRT-0115), and
  the detailed router settles the overflow. In r24 it stopped the stage.
- check-clock-tree-placed estimates with the flow's fitted wire model and clock wires on Metal4, as
  the tree stage balances them, instead of the platform's generic clock wire.
- Release 1.1's ECO flow is no longer part of the build.

The stages up to the clock tree are the same as r25's by content: r26's 3_place.odb and 4_cts.odb
have r25's sha256.

What ran
--------

- ``make signoff`` from empty, 8 threads (14 for routing), beside a CI run at low priority and the
  project's own power flow on r25's clock tree database. Stage times: netlist 185 s, synthesis 9 s,
  floorplan 41 s, placement 400 s, detailed placement 117 s, clock tree 471 s.
- Global routing ended with no overflow, and the first detailed route and its antenna rounds ended
  with no violation.
- The closing repair found 41 misses on the routed design, in the flow's own view with both corners
  loaded: setup -0.866 ns and hold -0.205 ns at slow, hold -0.528 ns at fast. Its rounds:

=====  ====================  ==================  =============  ==============
round  cells new or resized  far-sink clock      GRT-0115       after: setup,
                             nets buffered                      hold at slow
=====  ====================  ==================  =============  ==============
1      349                   3                   no             -0.444, +0.083
2      52                    1                   no             -0.326, +0.147
3      13                    1                   no             -0.438, +0.058
=====  ====================  ==================  =============  ==============

  The incremental global route finished in every round, where r24's first round had stopped. Its
  count of congested gcells (FLW-964 at 7129b1c) read 0 in each round because it looked for the
  report before the tool wrote it. Each round's report, written later, holds one gcell over by one
  track, the same entry as the report of the global route stage. The
  repair's own log ends each setup pass at u_derot/branch1/x[1][18], which no round closed. After
  round 3 it is the one endpoint that misses (-0.44 ns in clk_hi), and the next, u_derot/branch1/y[1][19],
  meets by 0.04 ns. Hold at fast stays at -0.048 ns in the flow's view. r24's routed database, before
  its repair, had its worst setup in u_vit at -0.026 ns.

Clock tree before routing
-------------------------

r26's clock tree database is r25's (equal sha256). The placed check's script of 7129b1c, with the
flow's fitted wire model, ran by hand on it in func_hi at slow and scan_shift at fast. The other two
sessions below ran from a copy of the script that reads the same wire model without the scope of
its own, and func_lo was not run. The run's own placed check comes after its sign-off run.

==================  ==========  ==========
session             skew        insertion
==================  ==========  ==========
func_hi slow        0.334 ns    2.849 ns
func_hi fast        0.220 ns    1.454 ns
scan_shift slow     0.334 ns    2.692 ns
scan_shift fast     0.241 ns    1.387 ns
==================  ==========  ==========

The latest pin is u_acq/working_energy[24] in every session, and the earliest the deinterleaver's
SRAM clock pin in func_hi and an input FIFO word in scan_shift. With the platform's generic clock
wire the same database read 0.667 ns and 3.595 ns in func_hi at slow (r25).

Power at the clock tree stage
-----------------------------

The project's own power flow on the clock tree stage's database (r25's, equal to r26's), placement
parasitics, in mW:

==========================  =======  =======  =======
run                         r23 CTS  r24 CTS  r26 CTS
==========================  =======  =======  =======
workload                    26.74    26.65    26.70
listening, 4 ch, 120 MHz    23.18    23.08    23.26
listening, 2 ch, 60 MHz     11.74    11.70    11.80
==========================  =======  =======  =======

Against r24 the mended RTL reads 0.05 mW more on the workload and 0.18 and 0.10 mW more listening at
this stage. The difference is not broken down by unit. All three figures stay under the goal of
27.8 mW and the listening targets of 24.1 and 12.2 mW.

Sign-off
--------

``make signoff`` on r26's final database ended with::

    SIGNOFF FAIL geode_rxbb (not signed off): 27 passed; failed: electrical; open: slack, clocks; not applicable: rebuilt, levels, faults, record

Every miss sits at one or two pins:

=====================  =====================================================  ===================
check                  miss                                                   modes and corner
=====================  =====================================================  ===================
slack, setup           -0.438 ns, u_derot/branch1/x[0][3] to x[1][18], the    func_hi, slow
                       one endpoint of 23,188 that misses
slack, hold            -0.057 ns at the SCD pin of u_afe_fifo/sample_data     every mode, fast
                       [56], and -0.003 ns at that of write_binary[1]
electrical, slew       0.624 ns against 0.595 ns at u_fft/fft_bank0           every mode, slow
                       A_ADDR[4]
clocks, slew           154.8 ps against 150 ps at the CLK pins of              every mode, typical
                       write_gray[2] and write_binary[1] in u_afe_fifo
=====================  =====================================================  ===================

The electrical check also failed its pending row for capacitance, since nothing failed under it:
the SRAM output of r24 is within its limit on r26. Power on the workload reads 26.894 mW against
the goal of 27.8 mW, and the cell area 1.6084 mm2.

Of the own checks, 13 passed and check-clock-tree failed at slow in every mode:

==================  ==========  ==========  =========
session             skew        insertion   verdict
==================  ==========  ==========  =========
func_hi slow        0.693 ns    3.011 ns    FAIL
func_hi fast        0.525 ns    1.657 ns    pass
func_lo slow        0.693 ns    3.030 ns    FAIL
func_lo fast        0.525 ns    1.665 ns    pass
scan_shift slow     0.693 ns    2.860 ns    FAIL
scan_shift fast     0.533 ns    1.593 ns    pass
==================  ==========  ==========  =========

The latest pin in every session is u_ring_ctrl/ring_enable_last[2], below clock_tap_27_0. The
router took the net from clock_tree_16 to that tap some 1,600 um round chest_ram and ring2, and the
wire alone reads 0.283 ns with 0.543 ns of slew at the tap. The placed check had read 0.334 ns of
skew on the same tree, since its estimate draws that net straight.

Outcome
-------

The closing repair no longer stops on congestion, and the mended RTL routes with no overflow and no
violation. Sign-off fails on five small misses and the clock tree check on one detoured tap net,
each the size of a scripted ECO on the final database. flow/closing takes them (r27 to r30,
runs/r27_closing_eco.rst). r26 itself is not signed off.
