Geode-RXBB design review
========================

The plan was reviewed before any design work by reads that had only the requirements and the plan,
each working concrete cases through it. Every finding below was fixed in the plan, and no requirement was
eased. A second read of the plan raised cases R2-1 to R2-3, settled in the specification. The last column
names the test or run that covers each row. Where that run does not exist yet, the row says so.

=====  ========  ================================================  ===============================================  ===================================================
id     severity  failing case                                      fix                                              covered by
=====  ========  ================================================  ===============================================  ===================================================
DR-1   high      The PHR (36 steps over three MCS0 symbols) and    Terminated traceback from state 0 at the PHR's   bench run test=frames (mcs0_pad2, mcs3_pad2,
                 the last 32 decisions of a PSDU were never        last step and at the PSDU tail, releasing every  bad_hcs), and every decoded frame of the other
                 released by a 32-step traceback, so no frame      decision. The HCS is checked before the first    runs
                 could be received.                                PSDU job. A bad HCS aborts the channel.
DR-2   high      A later job's FFT overwrote the storage half      A job's FFT starts only after the previous       bench run test=workload (FIGURE hi_symbol_cycles,
                 while the previous job's update still read it.    job's update has read its last tone value.       four channels decoded as the model decodes them);
                                                                                                                    make datapath, every estimate write against the
                                                                                                                    model
DR-3   medium    A pass that reads what the last pass wrote        Both branches transformed together, in           FFT unit bench (cycles per job), FIGURE loop_cycles
                 waits for the pipeline, so a transform took       opposite directions between the banks, in
                 about 557 cycles, not 512.                        alternate access slots.
DR-4   high      A constant on a clock mux select stops at the     Case analysis on the enable pin of each unused   signoff run --early in every mode (CI); the
                 first synchronizer flop, so every clock stayed    leg's gate inside the mux wrappers.              crossings check on the routed design, 23 of 23
                 live in every mode.                                                                                (r08, r10)
DR-5   high      rst_n alone reset only the FIFO's read side, so   The FIFO is reset as one unit, each side held    bench reset runs (each reset alone in mid-traffic,
                 the reader found 13 words in an 8-word FIFO.      while either reset is asserted.                  all together at minimum length)
DR-6   high      The MAC stream was timed on the internal core     mac_clk forwards the core clock beside the       bench run test=rate_lo at the MAC pins; the zero-
                 clock, so a rate switch doubled or dropped        stream pins, a generated clock on the port.      delay rate switch on the routed netlist (r10)
                 bytes at the MAC.
DR-7   high      Saturated 4-bit soft bits gave a branch metric    Sign and 3-bit confidence, metric the sum of     bench runs test=resets, test=reset_sweep (sat_*)
                 spread beyond what 8-bit modulo metrics           disagreeing confidences, at most 14 a step.
                 resolve.
DR-8   high      Three macros in one band left no channels for     At most two 784 um macros (or one and two 416    CI floorplan check (passes, r03); routed with no
                 north-south routing.                              um) a band, 80 um channels, a west passage.      overflow and no router violation (r10)
DR-9   high      The clock trunk ended short of the far ring       Trunk to the far northeast cluster, gates at     check-clock-tree on the routed design: 2.893 ns at
                 DOUT flops, about 3.5 ns against 3.0 ns.          the taps, about 2.6 ns budgeted.                 the slow corner in func_hi, 1.521 ns at fast (r13,
                                                                                                                    closed)
DR-10  medium    In scan_shift the afe and host trees were about   Test muxes fed from a matching core-tree tap;    check-clock-tree in scan_shift (skew 0.499 ns slow,
                 1.5 ns shorter than the core's. The slow SRAM     hold repaired at the slow corner as well.        0.425 ns fast) and signoff's hold at every corner
                 Liberty asks up to 0.85 ns of hold.                                                                in every mode on the routed design (r13, closed)
DR-11  high      The tree of DR-9 could not meet 3.0 ns at the     NAND-NAND mux legs beside the clock pins, a      check-clock-tree at slow and fast in every mode,
                 slow corner. Its muxes, six trunk stages, the     trunk of two stages to a tree of three buf_16    with the time of each segment (r12 tree stage, r13
                 tap and gate and three levels below the gate      levels, each gate at its tap driving one buf_16  routed)
                 came to about 3.1 ns before any spread.           with two levels below it, padded to a fixed
                                                                   target.
DR-12  high      The rate select register was clocked from the     Clocked from a leaf like every core register.    check-clock-tree, signoff's slack on the select
                 first trunk node, 3 ns ahead of the latest        The shorter tree leaves its half-cycle path to   paths, the rate switch check (r13: pulses pass at
                 sinks, which alone set the skew.                  the leg synchronizers room.                      both corners)
DR-13  high      sample_count crossed from the ring channel to     The counts are registered at the scheduler's     signoff's setup at slow in every mode (r14, closed:
                 the scheduler's ready flags in one cycle, 2.5 mm  input, and the loop count still runs from the    +0.054 ns in func_hi, +0.654 ns in func_lo), the
                 of wire on clocks that parted at the first trunk  sample.                                          sched unit bench and the top bench
                 node.
DR-14  high      Leaf clusters from k-means straddled the wall of  Clusters are cells of a grid cut at every macro  signoff's clock-pin slew at the typical corner,
                 SRAMs across the core, so leaf nets ran 800 to    edge, at most 400 by 300 um, with at most 64     48.1 ps, and check-clock-tree (r13)
                 1,000 um round them with up to 433 ps of clock    sinks on a leaf buffer.
                 slew.
DR-15  medium    Pads of up to 2.4 ns on the near leaves left      A balanced tree whose near leaves differ from    hold at slow and fast in every mode on the routed
                 most of the tree unshared, which costs setup OCV  the far ones by a few pads. The test legs take   design (r13 and r14, closed; r14 +0.052 ns at fast)
                 and, since pads and wire scale apart between      their clock from the first trunk node and are
                 corners, hold margin at fast.                     padded to the core's target.
R2-1   high      Despreading added a faded copy with the same      Soft values are taken from the unnormalized      bench run test=reset_sweep (fade_mcs1, bit limit)
                 weight as a good one, so repetition could make    combined value conj(H) Y, which carries the
                 a bit worse.                                      tone's weight S, with one scale a symbol.
R2-2   high      A stalled MAC had no defined outcome. A waiting   The decoder never waits. A PSDU job needs 20     bench run test=backpressure
                 decoder would stall every channel's jobs.         free output entries, else its frame is aborted
                                                                   and ended with mac_last and mac_error.
R2-3   high      Nothing kept more than two channels from          A CTRL write that would leave more than two      bench run test=rate_lo (refusal cases)
                 running at 60 MHz, where their jobs overrun       channels enabled at 60 MHz is refused and
                 the rings.                                        flagged in EVENT.ctrl_refused.
=====  ========  ================================================  ===============================================  ===================================================

The sat cases of DR-7 test the top of the input range rather than saturated soft bits. The combiner's
scale of one symbol keeps a clean tone's confidence at 6 (BPSK) or 4 (QPSK) at any amplitude, and
confidence 7 comes only from tones stronger than the mean pilot weight. The metric bound of 14 a step
holds for every confidence from 0 to 7, so the fix does not rest on those cases.

Release 1.1
-----------

Release 1.1 adds a per-frame link quality indicator (LQI) to the block as a functional ECO on the
released layout of 1.0, with every 1.0 cell kept where it is. Its plan had the same kind of review,
from the requirements, that plan, the specification, the interface notes and the figures of release
1.0, working cases through the ECO and the new unit. Every finding below was fixed in the plan, and
no requirement was eased. The function runs of r16 cover what the bench and the model can show, and
the whole sign-off run of release 1.1 (r20) covers the rows that rest on the ECO's layout.

=====  ========  ================================================  ===============================================  ===================================================
id     severity  failing case                                      fix                                              covered by
=====  ========  ================================================  ===============================================  ===================================================
DR-16  high      A new flop hung on the buf_16 that a clock gate   New flops hang at their neighbours' depth, on a  check-clock-tree on the ECO database before routing
                 drives stands two tree levels above the           second-level buffer with fewer than eight loads  and on the routed 1.1, in every mode at slow and
                 registers beside it and is clocked 0.34 to 0.45   or on a new buffer of that size at that level.   fast (r20)
                 ns early, which with the 0.504 ns of skew in      No clock gate, and no buf_16 that a gate
                 scan_shift on r15 can pass 0.6 ns. A new buf_16   drives, takes a new load.
                 on a gate's output slows every register behind
                 that gate by about 0.07 ns, against r15's +0.100
                 ns of setup and +0.053 ns of hold.
DR-17  high      The nearest buffer with room may sit behind       The RTL names the clock gate behind each new     bench runs that read LINK_QUALITY after frames that
                 another unit's clock gate, such as                register, one that is open whenever the          end with no host access in flight (r16), and
                 u_regs/config_gate, which opens only on a host    register loads. The new flops hang only on that  signoff's equiv on the ECO result (r20)
                 access. A frame that ends in a cycle with no      gate's tree, or on a clone of the gate at the
                 host access then loads nothing, and the host      nearest core tap with a tree of its own.
                 reads the previous frame's LQI. scan_shift opens
                 every gate, so the scan flush does not show it,
                 and equivalence fails on the register's clock.
DR-18  high      New loads on released nets call for upsized       Every 1.0 instance is locked before any          signoff's frozen check ([frozen] against the 1.0
                 cells and buffers, and the rows of 1.0 are        legalization. Fill is removed where a new or     database) in the whole run of 1.1, with cells_moved
                 filled. The closing repair's legalization then    upsized cell needs sites and put back            at zero and fill set aside by the check (r20)
                 shifts released neighbours, and the frozen        afterwards. The closing repair only sizes
                 placement check fails.                            cells, and adds cells only on the nets that the
                                                                   ECO touched.
DR-19  medium    A resynthesized register read path leaves the     The 1.0 read path stays, and reads zero at 0x14  bench reads of every address (r16), and signoff's
                 read multiplexer of 1.0 in place, driving         to 0x17. The selected LINK_QUALITY byte,         structure and equiv checks in the whole run of 1.1
                 nothing, since no 1.0 cell may go. That breaks    qualified by a read of those addresses, is ORed  (r20)
                 the rule that every cell serves the function,     into bits [7:0] of the read word.
                 and removing it fails the frozen placement
                 check.
DR-20  high      A noise term taken as R minus an approximate      The noise term is the magnitude of an exact      the model's sweep over SNR and a full turn of CFO,
                 magnitude of P (the acquisition's energy and      complex difference (the combined PHR pilots      with the LQI monotonic in SNR at every CFO, and
                 lag-16 autocorrelation) reads up to 12% high      against their known values after the common      bench cases at several SNRs and CFOs (r16)
                 with the angle of P, which is the CFO. Above      phase, or the estimate update's difference at
                 about 9 dB the LQI then saturates at some CFOs    the pilot tones), never power minus coherent
                 and not at others, and orders frames by CFO       power.
                 rather than SNR.
=====  ========  ================================================  ===============================================  ===================================================

Release 1.2
-----------

Release 1.2 brings the workload's power down by a fifth on release 1.1's footprint. Its plan had one
read of the requirements, the whole plan, the specification's clock sections, the tree as built and the
released figures, which worked the power recovery through the gates, the tree and the budget from the
kit's Liberty. It showed three faults, and its goal of 26.0 mW in the first draft became 27.8 mW. No
requirement was eased. The power baseline of 1.1 (r22) and the whole sign-off run of release 1.2
(r23) cover the rows.

=====  ========  ================================================  ===============================================  ===================================================
id     severity  failing case                                      fix                                              covered by
=====  ========  ================================================  ===============================================  ===================================================
DR-21  high      One gate per unit and cluster merges gates with   One gate per RTL clock gate and cluster, ahead   signoff's equiv on the final netlist, every gate
                 different enables. The decoder's decision stack   of that gate's own sinks, and gates with         proved as an enable, the locked bench and ``make
                 holds only through its own gate, so under a       different enables stay apart. A unit gate above  datapath`` on all 25 cases, and check-clock-tree-
                 merged gate it pops in every job cycle and every  them would take the OR of their enables, and     placed and check-clock-tree in every mode at slow
                 frame decodes wrong. Two gates in series cost     the clock budget would name the stage removed    and fast (r23). Release 1.2 keeps 1.1's gates and
                 about 0.25 ns at slow against the 0.184 ns left   to pay for it.                                   clones and adds no unit gate, so no gate merges
                 under the 3.0 ns insertion limit in 1.1.                                                           enables
DR-22  high      At about 0.02 pJ per clocked cycle on a scan      After the first measurement, a budget by tree    the power table of 1.1 and its budget in the
                 flop's clock pin, 10.8 mW of sequential power     segment and register group that sums to the      specification (Power budget) before any change
                 means that most registers are already gated, so   goal ranks the attempts, buffer sizing below     (r22), and the table of the attempt after the clock
                 moving gates above the clones saves little and    the gates first.                                 tree stage and on the final netlist (r23)
                 the draft's 8.8 mW cut had no source.
DR-23  medium    The workload decodes four frames at 120 MHz, but  Listening with no frame is measured as the       the project's own power figures of the two
                 a collector listens for most of its life, and a   project's own figure, four channels at 120 MHz   listening runs on 1.1 (r22) and on 1.2 (r23),
                 quiet mesh runs two channels at 60 MHz. Narrowed  and two in a steady 60 MHz run, and each         beside the sign-off figure
                 job enables can meet the workload goal and leave  attempt is judged on both and on the workload.
                 listening power where it was. The bench's
                 rate_lo run switches inside a frame and gives no
                 steady 60 MHz figure.
=====  ========  ================================================  ===============================================  ===================================================
