r22: power baseline of release 1.1
==================================

Release 1.2 starts from a measurement of release 1.1 before any change. We ran sign-off's power check
alone on r21's final database (commit 92a003b) and wrote the power table from its output, then ran the
project's own gate-level power flow on the same database for the workload and the two listening runs.

What ran
--------

- ``signoff run signoff/geode_rxbb.toml --only power --out DIR -j 4`` in a clone at 92a003b, on r21's
  build. It ended ``SIGNOFF PARTIAL`` with the power check passed and ``power_mw=34.766``. Its
  power/instances.tsv and activity are byte-equal to r21's own.
- ``make power-report`` on that folder and r21's 6_final.odb, at commit 7638606. Every group of the
  table equals sign-off's figure to the last printed digit. ``make power-report-selftest`` stopped the
  script on each of its four broken inputs.
- The project's own flow (flow/power, Power figures of our own below) on 6_final.odb with r21's
  6_final.spef at the typical corner, for the locked bench's workload run and for the listening bench
  tests/power/geode_listen_tb.sv.

Groups
------

=============  ========  =========  =======  ======
group          internal  switching  leakage   total
=============  ========  =========  =======  ======
clock            14.362      6.707    0.006  21.075
sequential       10.619      0.248    0.008  10.874
combinational     0.568      1.200    0.010   1.778
macro             1.033      0.004    0.003   1.040
total            26.581      8.159    0.026  34.766
=============  ========  =========  =======  ======

Figures are in mW, sign-off's run at the typical corner on the workload.

Clock tree segments
-------------------

=======================  =====  ========  =========  ======  =================
segment                  cells  internal  switching   total  toggles per cycle
=======================  =====  ========  =========  ======  =================
trunk                        2     0.036      0.079   0.115              2.000
distribution                26     0.466      0.924   1.390              2.000
tap                         85     1.483      1.019   2.502              2.000
pads before gates          105     0.243      0.113   0.355              2.000
pads before free leaves    110     0.259      0.247   0.506              2.000
gate                       405     0.780      0.065   0.845              0.098
below the gate             816     0.747      0.478   1.226              0.105
leaf                      2488     1.948      0.530   2.481              0.125
free-running leaves        587     8.174      3.155  11.329              2.000
test legs                    8     0.049      0.006   0.055              2.000
forwarded clock              1     0.009      0.006   0.015              2.000
clock muxes                 14     0.007      0.014   0.021              1.571
afe_clk domain             266     0.115      0.055   0.170              0.218
host_clk domain             25     0.047      0.019   0.065              0.724
total                     4938    14.362      6.707  21.075
=======================  =====  ========  =========  ======  =================

Toggles per cycle are the mean over a segment's cells, so an ungated net reads 2.

Registers
---------

==========================  =========  ======  =============
registers                   count      mW      uW each
==========================  =========  ======  =============
behind a clock gate         8,748      3.382   0.39
free-running                1,511      7.271   4.81
==========================  =========  ======  =============

This split comes from a query on the same run with the script's netlist walk, not from a table of the
report. The free-running registers take about 0.040 pJ of internal energy per cycle each, twice the
0.02 pJ that the plan's estimate used.

What the table shows
--------------------

- The free-running leaves are the largest item, 11.33 mW of the 21.07 mW clock group. Their 587 cells
  are 467 buf_16 and 120 dummy loads on 66 leaves for 1,515 sinks. The tree builder chose buf_16 for
  every buffer it placed, up to 13 on a leaf of about 40 registers.
- The 85 tap buffers (2.50 mW) toggle in every cycle and drive 34 mm of wire to gates that had moved
  to their leaf buffers.
- The 224 buf_2 pads are 105 in front of gates, 110 in front of free leaves and 9 in the test legs and
  side domains. Those in front of a gate toggle in every cycle.
- The gated part of the tree is small. Below the gates the tree draws 3.71 mW, and the gates' own
  clock pins 0.85 mW.
- Some gates open far more often than their registers load. u_sched/datapath_gate is open in 25.4% of
  the cycles, and its registers change Q 0.005 times per open edge. u_fft/datapath_gate is open 19.0%
  at 0.14.

Largest gates
-------------

====================================  =====  =========  =====  =====  ======  ===============
gate                                  gates  registers  clock  total  open %  Q per open edge
====================================  =====  =========  =====  =====  ======  ===============
u_fft/datapath_gate/gate                 33       1143  1.586  3.086    19.0            0.140
u_sched/datapath_gate/gate               17        369  0.765  1.204    25.4            0.005
u_acq/pipeline_gate/gate                  9        193  0.523  0.963    35.1            0.200
u_derot/rotation_gate/gate               44       1522  0.283  0.599     2.1            0.432
u_comb/datapath_gate/gate                36       1196  0.288  0.533     3.1            0.178
u_vit/metric_gate/gate                   15        576  0.176  0.366     4.2            0.320
====================================  =====  =========  =====  =====  ======  ===============

"clock" is the power of the gate cells and the tree below them, "total" adds their registers.

Power figures of our own
------------------------

The project's own flow (flow/power) writes the netlist of a database, simulates it with a bench in
Verilator at zero delay, converts the trace into the activity of every pin and has OpenSTA compute
the power at the typical corner. These are not sign-off figures. On r21's database they read:

==========================  ===========  ======  ==========  =============  =====  ======
run                         parasitics   clock   sequential  combinational  SRAMs   total
==========================  ===========  ======  ==========  =============  =====  ======
workload                    extracted    21.085      10.781          1.768  1.040  34.672
workload                    placement    21.001      10.773          1.737  1.040  34.549
listening, 4 ch, 120 MHz    extracted    18.977       9.651          1.207  0.338  30.173
listening, 4 ch, 120 MHz    placement    18.883       9.650          1.196  0.338  30.066
listening, 2 ch, 60 MHz     extracted     9.531       4.889          0.596  0.200  15.217
listening, 2 ch, 60 MHz     placement     9.486       4.888          0.591  0.200  15.166
==========================  ===========  ======  ==========  =============  =====  ======

- The workload figure with the extracted parasitics is 0.3% under sign-off's 34.766 mW, and the
  estimate from the placement is 0.4% under that. An attempt judged after the clock tree stage on the
  placement estimate is therefore judged within about half a percent of its routed figure.
- The listening runs are the two runs of tests/power/geode_listen_tb.sv, noise only on every enabled
  channel, over their steady window of 204 us (77,000 to 281,000 ns). The 60 MHz run switches the rate
  by the register port before its window and holds it.
- While listening the block draws 87% of the workload's power at 120 MHz, since the free-running part
  of the tree and its registers draw the same in both.

The project's own target for each listening figure is a fifth below these, so 24.1 mW for four
channels at 120 MHz and 12.2 mW for two channels at 60 MHz, on the extracted parasitics.

Free-running registers by unit
------------------------------

==============  =====  ===========  ================  ===============
unit            sinks  Q per cycle  clock share (mW)  registers (mW)
==============  =====  ===========  ================  ===============
u_vit             337        0.002             2.491            1.736
u_acq             182        0.007             1.479            0.885
u_sched           190        0.001             1.265            0.894
u_fft             161        0.022             1.006            0.738
u_chest           127        0.010             0.954            0.983
u_ring_ctrl       116        0.002             0.920            0.547
u_comb             98        0.016             0.877            0.508
u_mac_out          80        0.000             0.691            0.406
u_afe_fifo         88        0.003             0.687            0.512
u_deint            95        0.003             0.532            0.503
==============  =====  ===========  ================  ===============

The largest groups are u_sched/sample_count (96 registers), the output registers of chest_ram,
surv_ram and pm_ram (64 each) and of deint_ram (32), and u_mac_out's read_select and write_select (31
each).
