Header unit (geode_hdr)
=======================

The header unit takes the decoder's released bits of the job's channel, one a cycle at most, checks
the PHR and turns the PSDU into bytes. It keeps a small record per channel, because the PSDU bits of
several channels arrive in interleaved jobs. Every output is registered one cycle after the bit that
causes it.

Channel record
--------------

The PHR and the PSDU share the same registers.

=============  ====  ============================  ==============================
register       bits  during the PHR                during the PSDU
=============  ====  ============================  ==============================
mode           2     collecting                    descrambling
bit count      6     PHR bit index 0 to 35         bit index in the byte (3 bits)
shift          9     HCS remainder (8 bits)        PN9 state
field          8     rate field                    byte being packed
length         11    L                             bytes still to come
seed           2     scrambler seed index          unused
first          1     .                             the next byte is the first
=============  ====  ============================  ==============================

PHR
---

A bit that arrives with ``job_kind`` = 1 while the channel is not collecting starts a new collection
at bit 0. Bit k of the PHR is handled as follows.

- k = 0 to 29: the remainder steps as ``r = {r[6:0], 0} ^ (r[7] ^ b ? 8'h07 : 0)`` from r = 0.
  After b29 it is zero exactly when the HCS (b22 to b29) is the CRC-8 of b0 to b21.
- k = 0 to 4 shift into the rate field, k = 6 to 16 into L, and k = 18 and 19 into the seed index,
  each most significant bit first. The reserved bits are not checked.
- k = 30 to 35 (tail) are not checked. At k = 35 the unit reports ``phr_valid`` in the next cycle,
  with ``phr_ok`` = (remainder = 0) and (rate <= 3) and (L >= 1), ``phr_mcs`` = rate[1:0] and
  ``phr_length`` = L.

A valid PHR loads the PN9 state with the seed of its index (9'h1FF, 9'h0F0, 9'h17F, 9'h0AA) and opens
the PSDU. An invalid one closes the channel, and the scheduler then aborts the frame.

All 36 PHR bits reach the unit in the PHR's last job. Decisions of the first two PHR symbols are at most
23 steps deep when their jobs end, so the decoder releases none of them before the terminated traceback.
``job_first`` is therefore not needed and is left unconnected inside the unit.

PSDU
----

A bit with ``job_kind`` = 2 is used only while the channel is descrambling. The data bit is
``d = b ^ s[8]``, then the state steps as ``s = {s[7:0], s[8] ^ s[4]}``. Bits are packed least
significant first. The eighth bit of a byte gives ``byte_valid`` in the next cycle with the byte,
the channel, ``byte_first`` on the first byte of the frame and ``byte_last`` on the L-th. The L-th
byte also gives ``frame_done`` and ``frame_done_channel`` in the same cycle and closes the channel,
so the tail and pad bits that follow are dropped.

``abort_valid`` closes ``abort_channel`` in the next cycle. The scheduler sends it only between jobs of
that channel, so an abort never meets a bit of its own channel.

Clock gating
------------

One gate serves the channel records (open on ``bit_valid``, ``abort_valid`` and during reset) and one
the output fields (open on a bit that is used, and during reset). The three pulse outputs run on the
free clock.

Verification
------------

The unit bench builds the bit streams itself. Each frame is a PHR (CRC-8 computed in the bench) and
then scrambled data, tail and pad bits sent in symbol-sized jobs, with random gaps between bits and
the jobs of several channels interleaved.

======================  ==========================================================
case                    covers
======================  ==========================================================
one frame per MCS       every seed index, lengths 3 to 24
four channels           interleaved jobs, bits in every cycle, L from 1 to 60
bad HCS                 ``phr_ok`` = 0, the following PSDU bits give no byte
invalid fields          rate 5 and L = 0 with a good HCS
abort in mid-frame      state dropped, the next frame decodes from its PHR
largest length          L = 2047 reported
======================  ==========================================================

Run from the repository root::

    verilator --binary --timing -j 2 -CFLAGS -O0 -Wno-fatal -Wno-lint -Wno-style \
      -Mdir build/unit/hdr --top-module hdr_tb tests/unit/hdr_tb.sv \
      rtl/geode_phy_pkg.sv rtl/geode_clock_gate.sv rtl/geode_hdr.sv \
      -v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
      -v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
    build/unit/hdr/Vhdr_tb +verilator+quiet

It checked 14 PHR results and 151 bytes and printed UNIT PASS in well under a second. A copy of the
unit with the polynomial x^8 + x^2 + 1 and one that ends the frame a byte early each made it fail.

Results
-------

=========================  ===========================
item                       value
=========================  ===========================
cells (yosys, abc)         984, 185 of them flops
worst setup slack          3.16 ns at 8.333 ns, slow corner, unplaced
worst path                 ``job_channel`` through the record mux into the mode register
=========================  ===========================
