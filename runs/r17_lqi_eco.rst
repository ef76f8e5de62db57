r17 Link quality ECO on release 1.0's layout
============================================

Run r17 (the flow at commit 5c9b521 of its branch, merged on main in a0829a7) puts the link quality
unit into release 1.0's routed database by the ECO stages of the Makefile (``make eco-insert``,
``make eco-global-route``, ``make eco-detail-route``, ``make eco-final``). The start is release
1.0's final database as ``make release-1.0`` gives it.

Start
-----

``make release-1.0`` extracts ``git archive f909fd5`` and runs that tree's own ``make final`` in a
folder of its own. On this machine that folder held the databases of r15, the clean-clone run of the
same commit. Its ``make final`` found every stage current: the eight content stamps (netlist, synth,
floorplan, place, detail, cts, route, final) equal r15's byte for byte, and 6_final.odb has r15's
sha256 (69b73454...). A rebuild from an empty folder was not run here. It takes about 3.5 hours, and
it repeats r15 only if every stage repeats exactly at the same thread counts.

Patch and insertion
-------------------

The patch is the LQI unit and the OR into the read word, synthesized alone (flow/eco/patch.sv):
2,219 cells and 310 flops once ABC's 149 buffers are removed. flow/eco/insert.tcl connects it by the
1.0 flops' RTL names (flow/eco/connections.tcl) and reports:

===============================  ==========================================================
item                             result
===============================  ==========================================================
cells added                      2,560 (2,218 patch cells, 278 ties, clock cells)
1.0 cells moved or removed       0, checked after each legalization
fill                             all 144,867 fill cells removed, placed again after routing
scan chains                      1,314 x 7 and 1,315 before, 1,353 x 7 and 1,352 after
longest new scan connection      960 um
register_clock flops             32, on existing second-level buffers of u_regs/counter_gate
pilot_clock flops                160 on existing second-level buffers of u_comb/datapath_gate,
                                 150 under 10 clones of that gate at a core tap
clock arrival of new flops       -0.164 to +0.285 ns from their 8 nearest 1.0 registers
                                 (median +0.010 ns)
===============================  ==========================================================

The clock tree check ran on the inserted database with placement parasitics and passed in all six
sessions (func_hi slow 0.364 ns of skew and 1.821 ns of insertion, against 0.359 and 1.816 ns for
1.0 under the same estimate; scan_shift slow 0.517 and 1.843 ns for both).

Global route
------------

The incremental global route of the 2,969 touched nets (409 of them with 1.0 routes) ended with no
overflow. Before any repair, timing on global routes read::

    [INFO FLW-0960] global_route slow: setup -5.506 ns, hold -0.732 ns
    [INFO FLW-0960] global_route fast: setup 2.936 ns, hold -0.306 ns

The misses are the patch's own unbuffered fanouts (77, 54, 31 and 28 loads on one path from
u_lqi/magnitude_tag[0] into u_lqi/noise[1]) and new loads on 1.0 flops (u_comb/combined_exponent[2]
with 39, u_regs/host_side/request_address[0] with 34).

A trial repair on that database, outside the flow (placement parasitics, untouched nets held by
dont_touch, repair_design, then repair_timing -setup with a 0.2 ns margin, then legalization with
every 1.0 cell locked) took the slow corner from -4.541 ns to -0.920 ns after repair_design (285
buffers in 120 nets, 12 cells resized) and to -0.225 ns after repair_timing. The one path left,
into u_rate_mux/leg0_sync0/D, is a 1.0 path under placement estimates, which r15 meets on extracted
parasitics. The worst path into a new flop then read +0.21 ns. Legalization moved no 1.0 cell.

Detailed route
--------------

The detailed route stage (flow/eco/route_detail.tcl, 6 threads) started from the global route
without that repair. Release 1.0's clock nets keep their non-default rules, with their spacing
relaxed while the router works, and the first detailed route began with 10,683 violations and
ended with none after about 58 minutes::

    [INFO DRT-0199]   Number of violations = 10683.
    [INFO DRT-0199]   Number of violations = 625.
    [INFO DRT-0199]   Number of violations = 0.

Two rounds of antenna repair inserted 78 and then 3 diodes, each followed by a detailed route of
about 20 minutes that again ended with no violation. On the extraction of that routed database::

    [INFO FLW-0960] routed slow: setup -4.993 ns, hold 0.038 ns
    [INFO FLW-0960] routed fast: setup 2.238 ns, hold 0.040 ns
    [INFO FLW-0976] 111 nets have more than 8 loads, antenna diodes aside (115 with them).
    [INFO FLW-0967] 655 misses on the routed design, so round 1 of the closing repair runs.

The last line shows the fanout count without antenna diodes, one of the two faults that release 1.0
listed for its closing repair. The other, the congestion report under a garbled name, is answered by
keeping the report's name in a global variable for as long as the router may write it.

The closing repair then had to mend the whole patch on a routed database. Its first round stopped
in repair_timing with RSZ-0074 on a new net, one of 458 pins of new nets whose global routes missed
the place where the detailed router reaches them (EST-0026). No final database, parasitics, GDS or
sign-off run of the ECO exists from this run. The routing stages now run pin access before the
global route, and the closing repair runs in a session of its own (make eco-closing-repair).

Diagnosis and next run
----------------------

- The patch reaches detailed routing unrepaired, so every closing round pays for a detailed route of
  the whole block. The global route stage (flow/eco/route_global.tcl) now repairs and legalizes
  first, with the untouched nets held and every 1.0 cell locked, and routes the touched nets after.
  That stage, with the pin access step that the routing stages gained beside it, ran once on r17's
  inserted database, with 4 threads in a scratch folder (pin access alone took 12 minutes)::

      [INFO FLW-0960] placement slow: setup -4.541 ns, hold -0.052 ns
      [INFO FLW-0963] After the repair: 7 cells resized against release 1.0.
      [INFO FLW-0963] After the repair: 0 cells moved against release 1.0.
      [INFO FLW-0960] repaired slow: setup -0.225 ns, hold -0.052 ns
      [INFO FLW-0972] 3294 nets touched by the ECO, 409 of them with routes of release 1.0.
      [INFO FLW-0960] global_route slow: setup -0.475 ns, hold -0.732 ns
      [INFO FLW-0960] global_route fast: setup 2.936 ns, hold -0.306 ns

  The global route had no overflow. Its worst setup endpoints are new (u_lqi/noise[29] at -0.47 ns,
  u_lqi/difference[25] at -0.41 ns). How much better they read after extraction was not measured
  here. Its
  worst hold endpoints are 1.0's SRAM data inputs (u_chest/chest_ram A_DIN[36] at -0.73 ns), which
  read the same before the ECO's repair and which r15 holds at +0.053 ns on extracted parasitics.
  The detailed route and the closing repair have not run on this database.
- The clock trees of u_comb/datapath_gate had room for only 160 of the 310 pilot-clock flops. The
  ten clones it needed take an early core tap and are padded to the tree target.
- Balancing the chains within one flop draws scan wires of up to 3.8 mm into the far chains.
- The whole sign-off run, the frozen figures, the own checks on the ECO database and the DRC deck's
  extra rules are still to be run on a closed ECO.
