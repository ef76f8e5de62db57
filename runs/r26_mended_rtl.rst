r26: the mended RTL laid out, from an empty build folder
========================================================

r26 is ``make signoff`` in a clean clone of commit 7129b1c with an empty build folder. That commit
holds the power recovery of r24's run, the mends of three RTL defects (acquisition bursts, and the
host and core reset crossings of the register port) with their tests, and the flow and check fixes
listed below. It is the first layout of the mended RTL, and its closing repair finished the rounds
where r24's had stopped. The run had written its final database and GDS (route stage 16,580 s,
final stage 387 s) and was in its sign-off run when this record was written, so it has no verdict
of the sign-off command and no own check yet.
The figures below are the flow's and the project's own, none of them a sign-off figure.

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

Outcome
-------

The closing repair no longer stops on congestion, and the placed tree check passes on the mended
RTL's clock tree with the fitted wire model. The flow's own view still misses setup at slow after two
repair rounds (-0.438 ns after round 3, one endpoint in u_derot), larger than r24's residue, so a
setup miss in func_hi at slow is likely in sign-off. One endpoint is the size of a scripted ECO on the
routed database. The layout, the sign-off verdict and the own checks of r26 are open, and the mended RTL is
not signed off.
