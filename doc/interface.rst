Geode-RXBB interface
====================

Geode-RXBB takes samples from the channelizer on its west edge, delivers decoded PSDU bytes to the MAC on
its east edge, and is configured through a request/acknowledge register port on its south edge. This note
specifies what is seen at those ports, fully enough to verify the block from them.

Ports
-----

=================  ===  =====  ==========  ================================================
port               dir  bits   clock       function
=================  ===  =====  ==========  ================================================
clk_hi             in   1      .           120 MHz core clock source (func_hi)
clk_lo             in   1      .           60 MHz core clock source (func_lo), aligned to clk_hi
scan_clk           in   1      .           25 MHz scan shift clock
afe_clk            in   1      .           32 MHz channelizer clock, asynchronous
host_clk           in   1      .           50 MHz register port clock, asynchronous
rst_n              in   1      async       core reset, active low
afe_rst_n          in   1      async       channelizer side reset, active low
host_rst_n         in   1      async       register port reset, active low
test_mode          in   1      static      scan test mode
scan_en            in   1      scan_clk    scan shift enable
scan_in            in   8      scan_clk    scan chain inputs
scan_out           out  8      scan_clk    scan chain outputs
afe_valid          in   1      afe_clk     a sample word is on afe_chan and afe_data
afe_chan           in   2      afe_clk     channel of the word
afe_data           in   64     afe_clk     {b1 Q, b1 I, b0 Q, b0 I}, 16 bits each, two's complement
mac_clk            out  1      .           the core clock, forwarded
mac_valid          out  1      mac_clk     a byte is offered
mac_ready          in   1      mac_clk     the MAC takes it
mac_data           out  8      mac_clk     PSDU byte
mac_chan           out  2      mac_clk     its channel
mac_first          out  1      mac_clk     first byte of a frame
mac_last           out  1      mac_clk     last byte of a frame
mac_error          out  1      mac_clk     the frame was aborted; only with mac_last
host_req           in   1      host_clk    request, held until host_ack rises
host_we            in   1      host_clk    write when high
host_addr          in   8      host_clk    register word address
host_wdata         in   32     host_clk    write data
host_ack           out  1      host_clk    acknowledge
host_rdata         out  32     host_clk    read data, valid while host_ack is high
host_irq           out  1      host_clk    interrupt, level, active high
=================  ===  =====  ==========  ================================================

Channelizer bus
---------------

Every rising edge of afe_clk with afe_valid high delivers one word. There is no back-pressure. The
channelizer sends each channel's samples at 4/3 MS/s, so four channels take one afe_clk cycle in six.
The channelizer sends one word of each channel in every 24 afe_clk cycles, at any position within them,
so two words of one channel can come in consecutive cycles.
Samples of a disabled channel are written to its ring and otherwise ignored. A word that finds the
input FIFO full is dropped and counted in OVERFLOW_COUNT, and sets EVENT.overflow. The receiver is
specified for a per-component RMS between 512 and 4,096 at the bus.

MAC stream
----------

A byte moves at a rising edge of mac_clk at which mac_valid and mac_ready are both high. While mac_valid
is high and mac_ready is low, mac_data, mac_chan, mac_first, mac_last and mac_error stay unchanged. Bytes
of different channels may interleave, but each channel's bytes arrive in order, its frame starts with
mac_first and ends with mac_last.

- A frame that ends normally has exactly L bytes, the PSDU of its PHR, FCS included.
- A frame that is aborted after its first byte has left ends with one extra entry with mac_last and
  mac_error high and mac_data zero. A frame aborted before its first byte sends nothing.
- The output FIFO holds 32 entries. The decoder never waits for the MAC. Before each PSDU job the
  scheduler needs 20 free entries. With fewer, the channel's frame is aborted, counted in
  OUTPUT_STALL_COUNT, and ended as above. A MAC that takes at least one byte in every 100 mac_clk cycles
  never meets this.

mac_clk follows the core clock, including across a rate change, so the MAC needs no help from outside.

Register port
-------------

The port is a four-phase handshake in host_clk. The host raises host_req with host_we, host_addr and
host_wdata stable, and keeps them until host_ack rises. The block raises host_ack when the access is done,
with host_rdata valid for a read. The host then drops host_req, and the block drops host_ack. A new request
may start once host_ack is low. A request takes about 14 host_clk cycles.

Reads of unused addresses (0x07, 0x0E, 0x0F, 0x12, 0x13 and 0x18 to 0xFF) return zero, and writes to
them and to read-only registers are ignored.

Registers
~~~~~~~~~

=====  ==================  ====  ===========================================================
addr   name                type  fields
=====  ==================  ====  ===========================================================
0x00   ID                  RO    32'h4752_4231
0x01   CTRL                RW    [3:0] channel_enable, [8] rate_low (request 60 MHz)
0x02   STATUS              RO    [0] rate_low_active, [1] rate_switch_busy, [7:4] channel_receiving,
                                 [11:8] channel_searching
0x03   EVENT               W1C   [0] frame_done, [1] frame_abort, [2] overflow, [3] ctrl_refused,
                                 [4] rate_switched
0x04   IRQ_ENABLE          RW    [4:0] one bit for each EVENT bit
0x05   ENERGY_FLOOR        RW    [15:0] acquisition energy floor, reset 16'd2048
0x06   LOOP_CONFIG         RW    [3:0] integral_shift (8), [7:4] proportional_shift (1),
                                 [11:8] update_shift (3)
0x08   OVERFLOW_COUNT      RC    [15:0] dropped channelizer words
0x09   HEADER_ERROR_COUNT  RC    [15:0] invalid PHRs
0x0A   ABORT_COUNT         RC    [15:0] frames aborted for any reason
0x0B   FRAME_COUNT         RC    [15:0] frames that ended normally
0x0C   OVERRUN_COUNT       RC    [15:0] frames aborted for ring overrun
0x0D   OUTPUT_STALL_COUNT  RC    [15:0] frames aborted for lack of output room
0x10   PERF_LOOP_LAST      RO    [15:0] cycles of the last job, window complete to estimate write
0x11   PERF_LOOP_MAX       RC    [15:0] largest such count since the last write
0x14   LINK_QUALITY0       RO    [7:0] LQI of channel 0's last frame that ended normally
0x15   LINK_QUALITY1       RO    [7:0] the same for channel 1
0x16   LINK_QUALITY2       RO    [7:0] the same for channel 2
0x17   LINK_QUALITY3       RO    [7:0] the same for channel 3
=====  ==================  ====  ===========================================================

RC counters saturate at 16'hFFFF and are cleared by any write. host_irq is high while any bit of
EVENT & IRQ_ENABLE is set. channel_receiving rises when acquisition reports the detection, about 700 core
cycles after the STF ends and later when several channels are detected together, and falls when the job
that ends the frame is over, after EVENT.frame_done, or when the frame is aborted. A disable or sample gap
before the report ends the search with nothing counted.

Registers and fields without a stated reset value reset to 0. Bits outside the listed fields read 0, and
writes to them are ignored.

LINK_QUALITYc holds the link quality indicator of the last frame of channel c that ended normally, the
frame that set EVENT.frame_done and counted in FRAME_COUNT. It is 0 to 255, from the signal-to-noise
ratio of the frame's three PHR symbols as the specification's link quality unit computes it (Link
quality, Arithmetic), about 1/8 dB a step. It reads 0 near the SNR below which MCS0 frames are no
longer detected and 0xFF from about 34 dB in a flat channel. A frame whose PSDU has wrong bits still
updates it. A frame that is aborted, a header error among them, leaves it unchanged. Its reset value
is 0, and bits 31:8 read zero.

Meeting requests
~~~~~~~~~~~~~~~~

- An EVENT bit that the hardware sets in the same cycle as a write of one clears it stays set.
- LINK_QUALITYc is updated at the core clock edge that sets EVENT.frame_done for the frame. A read
  whose core access falls in the cycle that ends with that edge returns the value from before the
  update, and a read whose access comes in any later cycle returns the new value. A read that starts
  after the host has read EVENT.frame_done set by the frame therefore returns the frame's LQI, unless
  a later frame of channel c has ended since.
- A counter that counts in the same cycle as a write clears it reads 1 afterwards.
- A CTRL write is judged as a whole. If it would leave more than two channels enabled while rate_low is
  set or the block runs at 60 MHz or is switching, it is refused: CTRL keeps its value and
  EVENT.ctrl_refused is set.
- Disabling a channel aborts its frame, if it has one, at the end of the job in flight, even if the
  channel is enabled again before that job ends.
- A rate request during a job takes effect after that job. While the switch is pending, further CTRL
  writes of rate_low are taken as the new request, and the switch goes to the last one requested. A
  request that returns to the current rate before the switch starts cancels it, with no switch and no
  EVENT.rate_switched.

Rate change
-----------

1. The host writes CTRL.rate_low. STATUS.rate_switch_busy rises.
2. The scheduler lets the job in flight finish and starts no new one.
3. It switches the rate mux. The mux stops the old clock at a falling edge after two of that clock's
   falling edges, and starts the new clock two of its falling edges later. The core clock, and so
   mac_clk, is low during the gap and no pulse is shorter than half a clk_hi period.
4. Once the new leg is active, STATUS.rate_low_active follows, EVENT.rate_switched is set, busy falls
   and jobs resume.

Samples keep flowing into the rings of the enabled channels. The input FIFO covers the gap, which lasts
well under a microsecond. The MAC sees a pause in mac_clk and then the new rate.

Resets
------

Each reset asserts asynchronously and releases through a synchronizer in its own clock. test_mode
bypasses the synchronizers.

==========  =========  =========================================================================
reset       minimum    what it clears
==========  =========  =========================================================================
rst_n       250 ns     the whole core: every unit, registers, the output FIFO, both sides of the
                       input FIFO, the rate mux (back to clk_hi) and the core side of the
                       register port crossing
afe_rst_n   250 ns     the input FIFO, both sides
host_rst_n  150 ns     the host side of the register port crossing
==========  =========  =========================================================================

Each minimum covers three cycles of the slowest clock that the reset must clear, and for rst_n and
afe_rst_n the FIFO's release handshake through both clocks (three afe_clk cycles and three clk_lo cycles).

What each reset alone does.

- rst_n. The core restarts at 120 MHz with all registers at their reset values, and all channels
  disabled. LINK_QUALITY0 to LINK_QUALITY3 are 0, and a read of them in the first access after the
  reset returns 0. mac_valid is low during the reset, and so are mac_first, mac_last, mac_error and every
  bit of mac_data and mac_chan. The stream outputs keep these values after the reset until the
  first entry is offered. afe_valid is ignored, and nothing is counted, until both FIFO sides are
  released. A register request is pending until the core has performed it two host_clk cycles
  before the reset starts. A pending request, or one that arrives during the reset, is acknowledged
  only after the reset ends, and then acts on the reset registers. An access that the core performed
  earlier may instead be acknowledged in the first two host_clk cycles of the reset, with its
  result, and a write acknowledged in this way is cleared by the reset.
- afe_rst_n. The FIFO is emptied and afe_valid is ignored until both its sides are released. The core
  sees a sample gap: every channel that is receiving aborts its frame at the end of the job in flight
  (counted in ABORT_COUNT, and ended at the MAC as above if it was open), and every searching channel
  restarts its search.
  Registers and the register port are not affected. A frame that the sample gap aborts leaves its
  channel's LINK_QUALITY unchanged, so a read in the first access after the reset returns the LQI of
  the channel's last frame that ended normally.
- host_rst_n. host_ack is low and no request is taken during the reset. A request that was in
  progress is dropped at the host side. A write that the core had already performed stays performed.
  The core and the MAC stream are not affected, and LINK_QUALITY0 to LINK_QUALITY3 keep their values.
  The first access after the reset reads them as they were.

A port whose logic is in reset accepts no transfer: afe_valid is ignored while either FIFO side is held,
mac_valid is low during rst_n, and host_ack stays low during host_rst_n and, for a pending request,
during rst_n.
