r11 Register names from the flow's synthesis
============================================

The rtl check of r08 found 455 registers and 56 SRAM inputs whose next states differed from
the RTL, while every output was proved equal. This run found the cause in the flow's synthesis,
changed the synthesis so that its flops carry the RTL's element and bit names, and ran the rtl check
on the synthesized netlists before and after the change, at commit abd9bca (RTL) with the flow of
commit 2533a29.

Cause
-----

The front end (read_slang) reads the design's unpacked arrays as memories. In the memory passes of
``synth``, memory_share merges the write ports of neighbouring elements into wide ports,
opt_mem_widen widens the words to match, and memory_map then builds one register for each widened
word. The derotator's ``x``, 15 elements of 20 bits, became two words of 160 and 140 bits, so the
flop that holds the RTL's ``x[5][0]`` was named ``x[0][100]``, and the netlist's ``x[1][0]`` held
the RTL's ``x[8][0]``. The rtl check reads the RTL with memory_map alone and names its registers by
element and bit. The names that both sides shared were therefore paired with the wrong register,
and so was everything that reads them. The memories widened this way, with their sizes as the
front end reads them and as mem.json of the flow lists them after widening:

=========================================  =====================  ====================
memory                                     front end              after widening
=========================================  =====================  ====================
u_derot/branch0, branch1: x, y             15 x 20                2 x 160
u_mac_out/storage                          31 x 13                2 x 208
u_vit/metrics/metric                       64 x 8                 8 x 64
u_comb/operand                             2 x 81                 1 x 162
u_comb/gauss_high, gauss_low               3 x 20, 3 x 21         1 x 80, 1 x 84
u_chest/base_part, error_part, step_part,  2 x 16 to 2 x 18       1 x 32 to 1 x 36
error_product
u_fft lanes: gathered_i, gathered_q        3 x 18                 1 x 72
=========================================  =====================  ====================

Every register and SRAM input that the check named is in the memories of the derotator, the output
FIFO and the decoder's metrics, or reads them: the derotator's output, the MAC outputs, the
decoder's best-state search, the re-encoder's buffer and the data inputs of pm_ram. The other
widened memories became one word each, so none of their names meant two different bits, and the
check's own matching paired them.

Fix
---

flow/array_registers.tcl runs in the synthesis's canonicalize step (SYNTH_CANONICALIZE_TCL). It
collects the arrays into memories and maps each to one register per element, ahead of the memory
passes of ``synth``, which then find no memory to widen. No array of the design is an SRAM, since
the SRAMs are macros behind their wrappers, so every array was mapped to flops before as well.

Synthesis
---------

Both synthesis runs used ``make synth NUM_CORES=2`` on the same RTL. The figures are from the
synthesis report (synth_stat.txt). "Without buffers" leaves out the sg13g2_buf cells, which the
floorplan removes.

==========================================  ===============  ===============  ===========
figure                                      before           after            change
==========================================  ===============  ===============  ===========
cells, with the 10 SRAMs                    146,741          146,527          -214
cells without buffers, with the SRAMs       74,068           73,718           -350
flops (sg13g2_dfrbpq_1)                     10,591           10,587           -4
standard-cell area without buffers          1,114,460 um2    1,113,642 um2    -0.07%
chip area with buffers and SRAMs            2,872,318 um2    2,874,523 um2    +0.08%
==========================================  ===============  ===============  ===========

The four flops that are gone had no RTL name (``_271436_`` to ``_271439_``, on the derotator's
state clock). The memory passes had moved the registers job_channel_held and track_channel_held
into the read ports of phase_reference, and memory_map had rebuilt them as copies beside the
originals, which other logic still read. The rest of the change is ABC's mapping of slightly
different logic. Twelve other flops took the name of another register that they had been merged
with, since the merge keeps whichever name comes first: read_gray[3] is now read_binary[3], overflow_gray[16] is
overflow_binary[16], seven bits of write_index_a are write_index_b, weight_low_a[22] and
weight_low_b[22] are bit 23 of the same registers, and stage_best[5] is stage_best[19].

The rtl check
-------------

``signoff run signoff/geode_rxbb.toml --only rtl -j 2``, from the project's root, on a database that
holds only the synthesized netlist. The check reads files.odb and fails without it, so the synthesis
database 1_synth.odb was copied to 6_final.odb in the run's own build folder. Before::

    OPEN  rtl          4 of 6 items passed, 893 s
            fail registers: 455 of 9242 registers' next states differ from the RTL: u_mac_out.storage[1][0], ...
            fail macros: 56 of 2442 macro inputs differ from the RTL: u_vit.pm_ram.memory/A_DIN[8], ...
            note: 1482 registers of the RTL have no partner: u_derot.branch1.x[14][18], ...
            note: 1477 registers of the final netlist have no partner: u_derot.branch0.x[0][100], ...

After::

    FAIL  rtl          7 of 9 items passed, 1177 s
            fail pending/registers: nothing fails under the pending row geode_rxbb:rtl:registers: remove the row
            fail pending/macros: nothing fails under the pending row geode_rxbb:rtl:macros: remove the row
            note: not a full proof: 37 of 34422 compare points rest on 20000 random cycles (u_vit.output_count[0], ...)

==========================  ==============================  ==============================
item                        before                          after
==========================  ==============================  ==============================
outputs                     49 of 49 proved                 49 of 49 proved
registers                   455 of 9,242 differ             10,648 of 10,685 proved, 37 on
                                                            random cycles
clocks, resets              9,181 of 9,181                  10,623 of 10,623
macros                      56 of 2,442 differ              2,442 of 2,442 proved
random runs                 not run                         0 differences in 64 runs of
                                                            20,000 cycles
registers with no partner   1,482 (RTL), 1,477 (netlist)    none
==========================  ==============================  ==============================

The 37 points on random cycles are counters of the decoder (output_count, release_count,
traced_steps, traced_total, bit 0 each) and bits of the FFT multiplier's partial products, which
ABC restructured. The two pending rows of the rtl check were removed, and the same command on the
placed database of the new netlist, with the scan flops and chains in it, then passed::

    PASS  rtl          7 of 7 items passed, 1194 s
            note: compared only with scan_en = 0
            note: not a full proof: 37 of 34422 compare points rest on 20000 random cycles (...)

Crossings on the placed design
------------------------------

The name swaps move two synchronizer sources, and the changed netlist places differently. We ran
``make place NUM_CORES=2`` on both netlists (the earlier one as the flow variant ``before``, with
the hook left out), then ``signoff run --only crossings -j 2`` on each placed database
(3_3_place_gp.odb copied to 6_final.odb).

On the new netlist with the earlier configuration, crossings failed 4 of 23 items. Two are the
unlisted crossings from u_afe_fifo.read_binary[3] and u_afe_fifo.overflow_binary[16], the flops of
read_gray[3] and overflow_gray[16] under their merged names::

    fail unlisted/func_hi: 2 crossings with no [[crossing]] entry: u_afe_fifo.overflow_binary[16] (afe_clk)
    to u_afe_fifo.g_overflow_sync[16].overflow_sync.stage0 (clk_hi), u_afe_fifo.read_binary[3] (clk_hi) to
    u_afe_fifo.g_pointer_sync[3].read_pointer_sync.stage0 (afe_clk)

The other two come from chain 7, which ends on u_regs/host_side/request_data[12] in this placement and
on host_rdata[8] in the earlier one, where the entry for scan_out[7] named host_rdata[8]. The chains
take the host_clk root last, so chain 7 ends on the host side whatever the placement. The Gray pointer entry now
lists the two merged flops, and the scan_out[7] entry takes any register of the host side.

==========================  ==========================  ==========================
configuration               earlier netlist, placed     new netlist, placed
==========================  ==========================  ==========================
earlier entries             not run                     19 of 23 (4 fail)
new entries                 22 of 23 (1 fails)          23 of 23
==========================  ==========================  ==========================

With the new entries, the earlier netlist fails only because read_binary[3] and overflow_binary[16]
do not exist there. The entries therefore hold for layouts built from the new synthesis. structure
passed 7 of 7 on the new placed netlist.

CI flow and own checks
----------------------

From the committed flow, ``make check-floorplan NUM_CORES=2`` rebuilt synthesis, floorplan and
placement and passed 351 of 351 items, and ``make early NUM_CORES=2`` passed lock, exceptions,
constrained (26 of 26) and sdc (33 of 33). The synthesis gave the same 146,527 cells, and chain 7
again ended on request_data[12]. On that netlist and placed database (copied to 6_final.odb) the
project's gate-level checks passed:

===================  ======  ===========================================================================
check                result  figure
===================  ======  ===========================================================================
four-state           PASS    8,000 samples of 7 control outputs after reset, 0 unknown
scan flush           PASS    8 chains, 1,314 to 1,315 cycles, each equal to its scan flops, 0 bits wrong
rate switch          PASS    shortest mac_clk high and low phase 4,166.5 ps, 477 pulses, zero delay
===================  ======  ===========================================================================

Not run
-------

Nothing after global placement was built from the new netlist, so no routed figure exists for it,
and signoff's layout, timing and deck checks did not run on it. The bench, the unit benches and
gatesim were not run, since the RTL did not change and the rtl check proves the netlist against it.
