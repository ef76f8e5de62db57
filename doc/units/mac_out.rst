Output (geode_mac_out)
======================

The output unit buffers PSDU bytes and abort markers in 32 entries of 13 bits ({error, last, first,
channel, byte}) and drives the MAC stream from registers. The 32 entries are an array of 31 flop
words and the output register itself, so exactly 32 entries can wait while ``mac_ready`` is low.

Writes
------

Every ``byte_valid`` writes its byte into the array in the same cycle. The header unit gives at most
one byte every eight cycles, so abort markers take the cycles between bytes. A pending marker is
written in any cycle without a byte, lowest channel first.

For each channel the unit tracks whether its frame is open at the MAC, which means that its first byte
entered the FIFO and its last has not. An ``abort_valid`` for an open frame closes it and makes a marker
pending (``mac_last`` = 1, ``mac_error`` = 1, ``mac_first`` = 0, data 0). An abort for a channel
without an open frame does nothing, so a frame never gets more than one marker. A byte and an abort of
the same channel in one cycle are judged after the byte.

A byte that finds the array full is lost, and a marker waits for room. Neither happens while the
scheduler keeps its rule of 20 free entries before each PSDU job (at most 16 bytes a job and one marker
per channel).

Reads and the stream
--------------------

The array uses one-hot read and write pointers, so the head word is an AND-OR of the array and no
address decode sits in the read path. The output register loads the head word when the array is not
empty and the register is free or being taken (``!mac_valid || mac_ready``). The outputs therefore hold
while ``mac_valid`` is high and ``mac_ready`` is low, and a transfer can happen in every cycle.

``fifo_free`` is 32 minus the stored entries (array and output register), registered from the cycle's
write and transfer, so it shows the state after the previous clock edge. A byte written into an empty
FIFO appears on ``mac_valid`` two cycles after its ``byte_valid``. ``mac_valid`` is low during reset.
The output register is reset with it, so every stream output is zero from the assertion of reset
until the first load after it, even when an entry was offered as the reset came.

Clock gating
------------

The array's gate is open only in write cycles. The output register's gate is open while the array
holds an entry, and during reset. Pointers, counts, ``mac_valid`` and the frame flags run on the free
clock. ``mac_ready`` reaches only load enables, never a gate enable, so its 40% input budget stays on
a short path.

Verification
------------

The unit bench sends frames of 1 to 60 bytes on four channels in jobs of up to 16 bytes, a byte every 8
to 12 cycles, keeps the 20-entry rule before each job (aborting the frame when it fails, as the
scheduler does), and aborts open and idle channels at random, sometimes twice in a row. The MAC side
takes bytes with ``mac_ready`` high in 100, 50, 5, 0 and 80% of the cycles. The bench checks each
channel's stream against its own queue, the stability of the outputs under back-pressure, ``fifo_free``
in every cycle and that no byte is ever dropped.

Run from the repository root::

    verilator --binary --timing -j 2 -CFLAGS -O0 -Wno-fatal -Wno-lint -Wno-style \
      -Mdir build/unit/mac_out --top-module mac_out_tb tests/unit/mac_out_tb.sv \
      rtl/geode_clock_gate.sv rtl/geode_mac_out.sv \
      -v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
      -v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
    build/unit/mac_out/Vmac_out_tb +verilator+quiet

It made 5,416 transfers with 118 markers and 325 aborts by the room rule, and printed UNIT PASS in
about 1 s. Copies of the unit that let the output change under back-pressure, put a marker on every
abort, leave the output register out of ``fifo_free`` or skip an entry on reads each made it fail.

Results
-------

=========================  ===========================
item                       value
=========================  ===========================
cells (yosys, abc)         2,228, 498 of them flops (403 in the array)
worst setup slack          1.97 ns at 8.333 ns, slow corner, unplaced, ``mac_ready`` at 40%
worst path                 ``mac_ready`` through the load decision into ``fifo_free``
=========================  ===========================
