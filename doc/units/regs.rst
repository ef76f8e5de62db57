Registers (geode_regs)
======================

The register unit holds the register file in the core clock and the host side of the register port in
host_clock. The two sides meet in a four-phase handshake between a request level from the host side,
through a two-flop synchronizer, and an acknowledge level from the core side, through two of them in a
row (see Resets). Address, write data and read data cross as held words that the receiving side
samples only after the synchronized level has risen. The host side is the module
``geode_regs_host``, and the six event counters are instances of ``geode_regs_counter``.

Ports
-----

============================  ===  ====  ===================================================
port                          dir  bits  use
============================  ===  ====  ===================================================
host_clock, host_rst_n        in   1     host clock and host_rst_n
test_mode                     in   1     bypass of the host side's reset synchronizers
host_req, host_we,            .    .     the register port (interface notes, Register port)
host_addr, host_wdata,
host_ack, host_rdata,
host_irq
clock, reset_n                in   1     core clock and core reset
scan_enable                   in   1     test enable of the clock gates
channel_enable                out  4     CTRL[3:0]
rate_low_request              out  1     CTRL[8]
energy_floor                  out  16    ENERGY_FLOOR
integral_shift,               out  4     LOOP_CONFIG[3:0], [7:4] and [11:8]
proportional_shift,
update_shift
status_*                      in   .     STATUS fields, from sched
event_frame_done,             in   1     pulses that set EVENT, from sched
event_frame_abort,
event_rate_switched
overflow_event,               in   .     EVENT.overflow and OVERFLOW_COUNT, from afe_fifo
overflow_drops
count_*                       in   1     pulses of the other five counters, from sched
perf_loop_last,               in   .     PERF_LOOP_LAST and PERF_LOOP_MAX, from sched
perf_loop_max_update
lqi_clock                     out  1     counter_clock, the output of ``counter_gate``
lqi_request_sync              out  1     request_sync, the output of
                                         ``request_synchronizer``
lqi_acknowledge               out  1     register acknowledge
lqi_request_write             out  1     host_side.request_write, the held write flag
lqi_request_address           out  8     host_side.request_address, the held address
link_quality_read             in   8     LINK_QUALITY byte from the link quality unit, 0
                                         outside a read access of 0x14 to 0x17
============================  ===  ====  ===================================================

The ``lqi_*`` outputs are wires from the named registers and gated clock, without logic, so that the
ECO that adds the link quality unit to release 1.0's layout finds its connections by their names.
The unit's byte is ORed into bits 7:0 of the read word in the read access, ``read_data <= read_value |
{24'd0, link_quality_read}``. Release 1.0's read path is otherwise unchanged and reads zero at 0x14
to 0x17, so the word there is the unit's byte alone, and at every other address link_quality_read is
0 and the word is 1.0's.

Crossing
--------

=================  ============  ==========================================================
host side state    ``host_ack``  leaves when
=================  ============  ==========================================================
idle               low           ``host_req`` is high and the acknowledge is low. The unit
                                 holds ``host_we``, ``host_addr`` and ``host_wdata[15:0]``
                                 and raises the request
wait               low           the acknowledge is high. The unit captures the core's read
                                 data, drops the request and raises ``host_ack``
acknowledge        high          ``host_req`` and the acknowledge are low. The unit drops
                                 ``host_ack``
=================  ============  ==========================================================

The core side performs the access in the first cycle in which its synchronized request is high and its
acknowledge is low, and raises the acknowledge in the next cycle. It drops the acknowledge when the
request falls. A read loads the read word register with the register's value, a write loads zero.

The held request words have no reset, and their clock gate opens only in the capture cycle, which
never comes during host_rst_n. They change only at a capture in the idle state, when the core has
seen the previous request fall. The read word has no reset either, so it holds the result of a
completed access whenever the host side takes it.

The host side drops its request as soon as it has the read data, before the host drops ``host_req``.
The core side has then finished the access, so a core reset that comes while ``host_ack`` is high
cannot make the core perform it a second time. ``host_wdata[31:16]`` is not held, because no register
has bits above 15.

Measured in the unit bench, ``host_ack`` rises 7 host_clk cycles after the request at 120 MHz and 8 at
60 MHz, and a whole access takes 13 and 15 cycles.

Resets
------

The host side is reset by ``host_rst_n`` through a reset synchronizer in host_clock. The acknowledge
crosses two synchronizers in a row. The first has its own reset synchronizer, released only when both
``host_rst_n`` and the core's ``reset_n`` are high. The second is reset by ``host_rst_n`` alone, and
the handshake reads only its output, because the core reset clears the first at any moment of
host_clock.

- rst_n alone. The first acknowledge synchronizer is cleared at once, so an acknowledge still in it is
  dropped, and the core clears its own acknowledge. The request then stays up and is performed after
  the core reset ends, on the reset registers, and ``host_ack`` stays low until then. A request that
  arrives during the reset waits the same way. An acknowledge that had already passed into the
  second synchronizer completes the access with its result in the first two host_clk cycles of the
  reset. The read word has no reset, so that result is the completed read (interface notes, Resets).
- host_rst_n alone. The host side returns to idle with ``host_ack`` and the request low. The held
  words keep their values while the core side sees the request fall and drops its acknowledge, so a
  write is performed as issued or not at all. A write that the core has performed stays. The register
  file and its outputs are untouched.

After a host reset the idle state waits for the acknowledge to be low before it raises a new request.
This relies on the 150 ns minimum of ``host_rst_n``, which is longer than the core side needs to drop
its acknowledge (three core cycles at 60 MHz plus the synchronizer).

Register file
-------------

The map and the reset values are those of the interface notes. The unit resolves the meeting cases as
follows.

- RC counters are 16 bits, saturating at 16'hFFFF. A write of any value to a counter's address clears
  it. A count in the cycle of that write leaves 1.
- PERF_LOOP_MAX keeps the largest ``perf_loop_last`` seen with ``perf_loop_max_update``. A write
  clears it to 0, or to ``perf_loop_last`` when an update comes in the cycle of the write.
- EVENT is write-one-to-clear. A bit that the hardware sets in the cycle of its clear stays set.
  ``ctrl_refused`` is set in the cycle of the refused write.
- A CTRL write with more than two bits set in [3:0] is refused when its own bit 8 is set, when
  ``status_rate_low_active`` or ``status_rate_switch_busy`` is high, or when the CTRL rate_low bit
  differs from ``status_rate_low_active``. The last term covers the cycles between an accepted rate
  request and the scheduler's busy flag. A refused write leaves CTRL unchanged.
- ``host_irq`` is ``(EVENT & IRQ_ENABLE) != 0`` registered in the core clock and synchronized into
  host_clock.

Clock gating
------------

One gate serves the configuration registers and the read word (open in access cycles), one the event
bits, PERF_LOOP_MAX and the counters (open in access cycles and cycles with a count or event input). In
host_clock one gate serves the held request words (open in capture cycles) and one ``host_rdata`` (open
when the read data is captured). Every gate in front of a reset register is also open during its reset.
Several registers have reset values other than zero (ENERGY_FLOOR, LOOP_CONFIG), and behind a closed
gate they would keep a simulator's initial zero when the reset is low from time zero. The gate of the
held request words stays closed in reset, because they have none.

The second gate's clock also leaves the unit as lqi_clock and clocks LINK_QUALITY0 to LINK_QUALITY3
in the link quality unit. They load only in a cycle with event_frame_done high, which is one of the
gate's enable terms.

Verification
------------

The unit bench runs host_clk at 20 ns and the core clock at 8.333 ns and then at 16.667 ns, with
unrelated phases, and models the core reset synchronizer. Both resets are low from time zero. The host
model raises its inputs 2 ns after a rising edge and samples on the falling edge, like the system
testbench's host. It checks on every falling edge that ``host_ack`` rises only with a request, never
during ``host_rst_n``, never falls while ``host_req`` is high and keeps ``host_rdata`` stable. It also
checks that ``host_rdata`` changes only at the edge at which ``host_ack`` rises, where the read word
is captured, or during ``host_rst_n``. During
rst_n ``host_ack`` may rise only in the first two host cycles, for an access whose core acknowledge
rose at least two host cycles before the reset. This is judged at the acknowledge edge itself, because
a reset can fall within the same host cycle just after a legal acknowledge.

============================  ==========================================================================
test                          covers
============================  ==========================================================================
registers                     reset values, read-back with field masks, outputs, RO and unused addresses
events and interrupt          set, W1C, set in the cycle of its clear, ``host_irq`` on and off
counters                      each count and clear, count in the cycle of the clear, saturation
CTRL refusal                  own rate request, 60 MHz active, busy, pending switch, accepted cases
host reset                    asserted at 28 points of a write, then an access in the first cycle after
read hold                     a read of ID, then host_rst_n and eight idle cycles, in which
                              ``host_rdata`` must not take the read word that the core still holds
core reset                    250 ns at 30 points of a write (the value is the reset one when host_ack
                              came before the reset ended, the written one otherwise), a request
                              during the reset, an access after
both resets                   together, then the reset values
host reset skew               a write of ENERGY_FLOOR, EVENT, 0x0B and 0x0D with host_rst_n falling at
                              every 250 ps from the first core edge that samples the request to 1 ns
                              past the access edge, each cleared bit seen by the core up to 3 ns late
core reset skew               40 reads with rst_n in the setup window of the host edge that takes the
                              acknowledge, each host register that reads it on its own side
============================  ==========================================================================

A zero-delay simulation applies a reset to every register at the same instant, which hides what an
access does while the reset is still on its way. The two skew tests model that spread.

- Host reset skew. Every bit that host_rst_n clears and the core reads (the request level and the
  held write flag, address and data) keeps its old value for the core for its own random delay of 0
  to 3 ns, by a force on the net that the core reads. After the reset the bench reads every RW and
  RC register. The written register must hold either its old value or the written one, and every
  other register its old value.
- Core reset skew. rst_n falls 50 ps after the host edge at which ``host_ack`` rises. Each host
  register whose input the reset changes (the handshake state, the request level, ``host_ack`` and
  ``host_rdata`` from the synchronized acknowledge, each ``host_rdata`` bit from the core's read word,
  the acknowledge synchronizer's first stage from the core's acknowledge, and the resynchronizer's
  first stage from the acknowledge synchronizer's output) is given, at random, the value it would
  have taken had the reset come before the edge. A register whose input the reset leaves unchanged
  keeps the edge's value. The read must return the register's value or its reset value, and the
  next read and write must complete. A stuck handshake is cleared with host_rst_n before the next
  trial.

Run from the repository root::

    verilator --binary --timing -j 2 -CFLAGS -O0 -Wno-fatal -Wno-lint -Wno-style \
      -Mdir build/unit/regs --top-module regs_tb tests/unit/regs_tb.sv \
      rtl/geode_clock_gate.sv rtl/geode_synchronizer.sv rtl/geode_reset_synchronizer.sv \
      rtl/geode_regs_counter.sv rtl/geode_regs_host.sv rtl/geode_regs.sv \
      -v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
      -v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
    build/unit/regs/Vregs_tb +verilator+quiet

It printed UNIT PASS in about 95 s. The host reset skew test found no wrong register in 284 writes at
8.333 ns and 552 at 16.667 ns, and the core reset skew test no failed handshake or read in its 40
reads at each core clock. Copies of the unit in which a W1C clear beats a hardware set, a clear drops
a count, the refusal ignores busy, the acknowledge synchronizer is reset by host_rst_n alone, the
configuration registers sit behind a gate that is closed during reset, or the gate of ``host_rdata``
is open in every cycle after host_rst_n each made it fail.

Results
-------

=========================  ===========================
item                       value
=========================  ===========================
cells (yosys, abc)         1,057, 233 of them flops
worst setup slack, core    4.58 ns at 8.333 ns, slow corner, unplaced
worst setup slack, host    7.85 ns at 20 ns with 9 ns port budgets
worst path, core           ``perf_loop_last`` through the compare into PERF_LOOP_MAX
=========================  ===========================
