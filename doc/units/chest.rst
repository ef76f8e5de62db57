Channel estimator
=================

The channel estimator (``geode_chest``) keeps the channel estimates of the four channels in
``chest_ram``, a ``geode_sram_512x64``. It writes them from the long preamble, updates them after
each decoded symbol from the re-encoded decisions, and serves the combiner's estimate reads
between its own passes. Both passes take one tone every two cycles and run the two branches of a
tone through one datapath in consecutive cycles. The single SRAM port sees the update's read and
write of a tone on opposite cycles, so the two never meet.

Ports
-----

=========================  ===  ====  =========================================================
port                       dir  bits  use
=========================  ===  ====  =========================================================
estimate_start             in   1     pulse, LTF pass of job_channel
update_start               in   1     pulse, update pass of job_channel after the decoder
job_channel                in   2     held for the pass
job_kind                   in   2     1 PHR symbol, 2 PSDU symbol (update only)
job_mcs                    in   2     0 for the PHR
job_symbol                 in   11    symbol index s for the pilot sign Q(s)
chest_done                 out  1     pulse, the cycle after the pass's last write
chest_tone_read_request    out  1     from a register, 0 when idle
chest_tone_read_bin        out  7     from a register, 0 when idle (ORed at the top)
tone_read_valid            in   1     checked by an assertion only
tone_y0, tone_y1           in   32    {q, i} of branch 0 and 1, two cycles after the request
estimate_read_request      in   1     combiner read, served while no pass runs
estimate_read_address      in   9     128 c + a
estimate_read_valid        out  1     two cycles after an accepted request
estimate_read_data         out  64    {h1_q, h1_i, h0_q, h0_i}, the SRAM output register
reenc_query_index          out  7     data index d, from a register
reenc_query_symbol         in   2     {q sign, i sign}, 1 negative, taken one cycle later
update_shift               in   4     register LOOP_CONFIG
=========================  ===  ====  =========================================================

Arithmetic
----------

All values are 16-bit two's complement parts. Y is the transform output of active tone a in bin
t mod 128, and H the stored word at address 128 c + a.

LTF pass. H_b(a) = L(a) Y_b(a) for both parts and both branches. With L(a) = -1 a part of -32768
becomes 32767. Nothing is read from the SRAM.

Update pass. The reference X of the tone is the pilot value B(i) Q(s) for pilot i, and for data
tone d the answer of the re-encoder to ``reenc_query_index = d``. A PHR symbol and MCS0 and MCS1
use the in-phase sign only (BPSK). MCS2 and MCS3 use both signs (QPSK). For each branch:

- U = Y conj(x) with x the ±1 sign values: U = (±y_i, ±y_q) for BPSK and pilots, and
  U = (s_i y_i + s_q y_q, s_i y_q - s_q y_i) for QPSK, exact in 18 bits.
- E = U for BPSK and pilots. E = (U 181 + 128) >>> 8 for QPSK, part by part, so each part is rounded
  half up and fits 17 bits.
- H' = sat16(H + ((E - H) >>> update_shift)), with >>> the arithmetic shift (floor) of the 18-bit
  difference, and sat16 saturating to -32768..32767.

The LTF pass runs the same datapath with X = L(a), H taken as 0 and a shift of 0, which gives
exactly the saturated L(a) Y.

The pilot sign Q(s) uses s mod 511, formed as (s[10:9] + s[8:0]) and one subtraction of 511, in
a register stage ahead of the PN9 lookup.

Schedule
--------

Tone a is requested at T = 2 + 2a cycles after the start pulse (cycle 0). Each row below names the
cycle whose registers take the step's result, counted from T:

======  ===================================================================================
cycle   step
======  ===================================================================================
T       tone request, reenc_query_index = d from T to T + 1
T + 1   reference signs registered (re-encoder answer, pilot sign or L(a))
T + 2   tone value registered, and in the update the read of 128 c + a presented
T + 3   U of branch 0
T + 4   U of branch 1, E of branch 0
T + 5   old word in the SRAM register, step of branch 0 taken directly from it
T + 6   step of branch 1 from a copy, new value of branch 0
T + 7   new value of branch 1, word registered for the SRAM
T + 8   write of 128 c + a presented to the SRAM
======  ===================================================================================

Reads fall on odd cycles and writes on even cycles. The last write is presented at cycle 216 and chest_done
pulses at cycle 217 for both passes, against the 230 cycles of the specification's budget for the
update. The estimate read port is open from the cycle after chest_done. A request during a pass
is not served and gives no estimate_read_valid (the scheduler never makes one).

Clocks and reset
----------------

The pass state, the counters, the SRAM enable and write registers and the request outputs are
on the free clock with reset, so the SRAM sees no access and the tone port sees bin 0 while the
unit is idle. The datapath, the address and write data registers and the sign lookup are behind one
``geode_clock_gate``, open while a pass runs and in the start cycle. ``chest_ram`` runs on the
free clock, because the combiner reads it while the unit is idle.

Verification
------------

``tests/unit/chest_tb.sv`` models the tone port and the re-encoder and computes the estimates in
the bench from the rules above (its own PN9 and tone maps). It runs the LTF pass of all four
channels (flat and three-tap responses, amplitudes up to full scale, forced -32768 and 32767 parts)
and twelve updates of the PHR and every MCS with update_shift 0, 1, 3, 7 and 15. After each pass it
reads every estimate of the channel through the estimate read port, and at the end all four
channels, so a write to a wrong address is also found. It fails on any differing part, on a pass
longer than 230 cycles and on a bin driven while idle. It builds with Verilator from the repository
root, with the kit's cell and SRAM models::

    verilator --binary --timing -DFUNCTIONAL --assert --timescale 1ns/1ps -CFLAGS -O0 \
      -Wno-fatal -Wno-lint -Wno-style --Mdir build/unit_chest \
      --top-module chest_tb tests/unit/chest_tb.sv rtl/geode_phy_pkg.sv rtl/geode_chest.sv \
      rtl/geode_clock_gate.sv rtl/geode_sram_512x64.sv \
      $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
      $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
      $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
      $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
    build/unit_chest/Vchest_tb

The last line it prints is UNIT PASS or UNIT FAIL. The bench drives and samples on the falling clock edge, so that its stimulus never races the
gated clocks of the unit.

The unit bench gives the update its references from a model of the re-encoder. In the whole block
the references come from the decoder's own decisions, and there every word that the LTF pass and
each update write is compared with the reference model, 12,376 words over the 15 test cases of
commit f730f7c, all equal (Reference model, Comparison with the RTL). That comparison fails, as its
self test shows, with an update shift one bit too large and with the previous symbol's references.
