r15 Closing repair in rounds, and the release run
=================================================

The fourth layout that ``make final`` builds with no hand step, and the first built by ``make signoff``
in a clean clone of commit f909fd5 with an empty build folder. Only the closing repair changed
against r14. Every stage before it gave r14's results: the tree stage's database has the same
checksum, and the route stage's log is r14's line for line up to the closing repair.

What r14 showed
---------------

r14's one miss was the slew at u_vit/pm_ram/memory/A_DIN[59], 0.982 ns against 0.595 ns at slow.
The pin lies on pm_ram's upper edge at (2,261, 1,013) um. Its driver, fanout40726, a buf_1 that
the closing repair had inserted to split a fanout, stood below the macro at (2,137, 930) um, and
its net ran round pm_ram to the pin and four loads above it. The placement estimate of r14's final
database already read 0.71 ns at the pin, so the repair could have seen the miss before routing.
repair_design had checked the buffer's net only where it first placed the buffer, and the
legalization after it moved the buffer below the macro. Run on r14's extraction, repair_design put
a buffer beside the pin and cleared it.

Change
------

- The closing repair runs in rounds, up to three. Each round repairs on the extraction of the
  round before and routes its changes in the router's session, and the next round runs only if the
  new extraction still misses.
- Within a round, repair_design runs again once the new and resized cells are legal, and its own
  changes are legalized in turn.
- ``make signoff`` passes ``--record`` to the sign-off command.

Closing repair
--------------

Round 1 found r14's 27 misses and made r14's repair (58 buffers in 63 nets, 11 cells sized up for
setup, 17 hold buffers). Once those cells were legal, repair_design found 4 slew and 8 capacitance
misses inside its 20% margin and put one buffer in, load_slew40815, a buf_1 beside pm_ram's pin at
(2,253, 1,040) um that now drives A_DIN[59] alone. 129 cells were new or resized. The router's pass
went from 4,596 violations to none, and one antenna round followed (11 nets, then none). The
repair's view of the round's extraction read +0.059 ns of setup at slow, +0.071 ns of hold at slow
and +0.053 ns at fast, and no slew or capacitance miss.

It still counted 3 misses, all fanout: nets with more than eight inputs in the database, where
repair_design counted three fanout misses of its own. Round 2 put in 6 buffers in 16 nets and sized
2 cells for setup (8 cells new or resized). Its router pass went from 321 violations to none, with
one antenna round (1 net). Its extraction read +0.100 ns of setup at slow and +0.072 / +0.047 ns of hold at
slow and fast, with no miss of any kind, so no third round ran.

The closing repair took 4,023 s against r14's 3,120 s, and the route stage 10,274 s. The stages from
synthesis to the final database took 11,717 s (3.3 hours).

Sign-off
--------

``make signoff`` in the clean clone ran ``signoff run --record -j 8`` on the final database beside
the own checks and ended:

    SIGNOFF PASS geode_rxbb: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

- slack: 75 of 75 items. func_hi at the slow corner meets setup by +0.100 ns, on
  u_vit/metrics/metric[3][2] to u_vit/best/stage_best[21].
- electrical: 28 of 28 items. The worst slew is u_vit/pm_ram/memory/A_DIN[10], 0.491 ns against
  0.595 ns at slow. The worst capacitance is 55.3 fF against 64 fF at a ring SRAM's A_DOUT[0], and
  the largest fanout is 8, the kit's limit.
- routing 6 of 6, drc 3 of 3 (no marker of the kit's main rules, the extra rules left out as the
  command leaves them out of a release over 10,000 cells), lvs 13 of 13, clocks 27 of 27 (clock-pin
  slew 49.4 ps).
- Also passed: design, bench (16 of 16), coverage, mutants, size (146,517 cells, 73,674 logic
  cells), structure, placement, antenna, grid, crossings, macros, parasitics, corners, constrained,
  exceptions, sdc, power (34.54 mW on the workload), gatesim, equiv, ir (0.130%, 1.56 mV) and rtl.
- A partial run of the drc check on r14's GDS, with the extra rules turned on for that run alone
  (``signoff run --only drc``), ran 862 rules and found no marker in 14,132 s. It ran beside this
  run's flow and was not repeated on r15's GDS.
- lock was not applicable, since the clone stands outside the folder that holds the locked
  specification. ``signoff run --release -j 12`` from the working repository on the clone's build
  then judged the same database with the release bars applied, and ended ``SIGNOFF PASS
  geode_rxbb: 30 passed; not applicable: frozen, rebuilt, levels, faults``, with lock 2 of 2 and
  record 19 of 19 items.

runs/signoff.csv holds the recorded figures of this run.

Worst paths
-----------

The worst setup and hold path of each mode and corner in the sign-off command's reports:

==========  ======  ======  ===========  ==========================================================
mode        corner  check   slack        path
==========  ======  ======  ===========  ==========================================================
func_hi     slow    setup   +0.100 ns    u_vit/metrics/metric[3][2] to u_vit/best/stage_best[21]
func_hi     slow    hold    +0.072 ns    u_chest/ram_write_data[20] to u_chest/chest_ram A_DIN
func_hi     typ     setup   +1.801 ns    u_sched/rate_select to u_rate_mux/leg0_sync0
func_hi     typ     hold    +0.094 ns    u_chest/ram_write_data[20] to u_chest/chest_ram A_DIN
func_hi     fast    setup   +2.459 ns    u_sched/rate_select to u_rate_mux/leg0_sync0
func_hi     fast    hold    +0.053 ns    u_afe_fifo read_pointer_sync[1] stage0 to data_out
func_lo     slow    setup   +0.653 ns    u_sched/rate_select to u_rate_mux/leg0_sync0
func_lo     slow    hold    +0.072 ns    u_chest/ram_write_data[20] to u_chest/chest_ram A_DIN
func_lo     typ     setup   +1.794 ns    u_sched/rate_select to u_rate_mux/leg0_sync0
func_lo     typ     hold    +0.094 ns    u_chest/ram_write_data[20] to u_chest/chest_ram A_DIN
func_lo     fast    setup   +2.455 ns    u_sched/rate_select to u_rate_mux/leg0_sync0
func_lo     fast    hold    +0.053 ns    u_afe_fifo read_pointer_sync[1] stage0 to data_out
scan_shift  slow    setup   +3.008 ns    u_rate_mux/leg0_sync1 to u_rate_mux/leg1_sync0
scan_shift  slow    hold    +0.072 ns    u_chest/ram_write_data[20] to u_chest/chest_ram A_DIN
scan_shift  typ     setup   +3.261 ns    u_rate_mux/leg0_sync1 to u_rate_mux/leg1_sync0
scan_shift  typ     hold    +0.094 ns    u_chest/ram_write_data[20] to u_chest/chest_ram A_DIN
scan_shift  fast    setup   +3.397 ns    u_rate_mux/leg0_sync1 to u_rate_mux/leg1_sync0
scan_shift  fast    hold    +0.053 ns    u_afe_fifo read_pointer_sync[1] stage0 to data_out
==========  ======  ======  ===========  ==========================================================

Clock tree on the routed design
-------------------------------

``make check-clock-tree`` on the final database, one session for each mode and corner, with
extracted parasitics:

==================  ==========  ==========  ================================================
mode, corner        skew        insertion   latest pin
==================  ==========  ==========  ================================================
func_hi slow        0.499 ns    2.812 ns    u_sched/window[70]
func_hi fast        0.343 ns    1.447 ns    u_sched/window[70]
func_lo slow        0.499 ns    2.824 ns    u_sched/window[70]
func_lo fast        0.343 ns    1.451 ns    u_sched/window[70]
scan_shift slow     0.504 ns    2.656 ns    u_sched/window[70]
scan_shift fast     0.388 ns    1.380 ns    u_sched/window[70]
==================  ==========  ==========  ================================================

The tree is r14's. The repair's buffers moved each figure by at most 3 ps.

Rate switch
-----------

``make check-rate-switch`` on the r15 netlist with its routed delays passed at both corners. Every
sample sent on every channel was written (1,242 each, a backlog of one word at most), both frames
decoded as the model says, and no phase at any observed pin came out shorter during a switch than
that pin's steady phase. The shortest phases in ps, against the specification's 4.17 ns:

=================================  ==================  ==================
pin                                slow high / low     fast high / low
=================================  ==================  ==================
u_rate_mux/merge Y                 4,168.4 / 4,164.6   4,168.8 / 4,164.2
mac_clk                            4,199.6 / 4,133.4   4,184.9 / 4,148.1
u_ring_ctrl/ring1/memory A_CLK     4,134.8 / 4,198.2   4,159.8 / 4,173.2
shortest at a tap flop             4,118.3 (low)       4,137.9 (low)
=================================  ==================  ==================

rate_low_active rose 0.700 us (slow) and 0.660 us (fast) after the request down, and fell 0.640 us
and 0.580 us after the request up. The RTL run of the same sequence and its self test passed too.

Own checks and views
--------------------

Every own check and its self test passed in the same ``make signoff``, which ended with
``signoff: 0 failed``: check-rate-switch and check-rate-switch-rtl (above), check-clock-tree (above),
check-topmetal2, check-floorplan-final (351 of 351 items, 8 chains of 1,314 and 1,315 flops),
check-scan-flush and check-four-state. The whole ``make signoff`` took 4 hours 20 minutes.

``make views`` wrote every view from the r15 database, and ``make views-readback`` read them back
with 16 of 16 checks passing. runs/routed.png is r15's final layout, from ``make final-image``.

Known faults of this run
------------------------

- The closing repair's incremental global route wrote its congestion report, one gcell of Metal
  usage 25 against 24 tracks at (1,512, 1,008) um, to a file with a garbled name in the clone's
  root folder instead of the file that ``-congestion_report_file`` named. OpenROAD reads that name
  after the command has returned. The file is untracked and may be deleted. The detailed router
  routed the gcell with no violation.
- The closing repair's fanout count in the database counts every input pin of a net, antenna diodes
  included. On r14's final database it found a fanout miss where sign-off found none. Here it called
  for round 2, which took about 26 minutes and changed 8 cells.
