Ring controller
===============

The ring controller (``geode_ring_ctrl``) owns the four sample rings ring0 to ring3, one 512x64
``geode_sram_512x64`` each, and the channel sample counts. It has one writer, fed by the input FIFO,
and two read ports, one for the acquisition engine and one for the FFT. The controller adds no
register in front of the SRAMs, so a request is granted and presented to its ring in the same
cycle, and the wrappers' output registers are the only logic behind the SRAM outputs.

Ports
-----

====================  ===  ====  ==========================================================
port                  dir  bits  use
====================  ===  ====  ==========================================================
sample_valid          in   1     a word from the input FIFO, written in this cycle
sample_channel        in   2
sample_data           in   64    {b1_q, b1_i, b0_q, b0_i}
sample_count0..3      out  24    samples written into each ring since reset, mod 2^24
new_sample_valid      out  1     equal to sample_valid
new_sample_channel    out  2
new_sample_index      out  24    n, the count of the channel before this write
new_sample_data       out  64
acq_read_request      in   1     held until granted
acq_read_channel      in   2
acq_read_address      in   9
acq_read_grant        out  1     combinational, in the cycle of the request
acq_read_valid        out  1     two cycles after a grant
acq_read_data         out  64    with acq_read_valid
``fft_read_*``         .    .     the same for the FFT port
====================  ===  ====  ==========================================================

Operation
---------

- A word of channel c is written at address ``sample_count[c] mod 512`` and the count then
  advances. new_sample_* carries the same word and its index n in the same cycle, as combinational
  copies of the inputs and of the count register.
- Per ring, the writer has priority, then the acquisition port, then the FFT port. A read port is
  granted when its request names a ring that has no higher-priority access in that cycle.
  There is no other condition, so a request waits only for the writer or, for the FFT, for an
  acquisition read of the same ring.
- The read data is in the wrapper's output register two cycles after the grant. The one-hot ring
  select of each port's grant goes through two registers, and the port data is a single AND-OR of
  the four output registers with that select. acq_read_valid and fft_read_valid are the OR of the
  delayed selects.
- Each ring runs on its own clock gate, open in any cycle with an access and in the cycle after it,
  so that the output register takes the read data.

Port latency
------------

================================  ============================================
event                             cycle
================================  ============================================
write, ``new_sample_*``           0 (the cycle of sample_valid)
request and grant                 0
read data, ``*_read_valid``       2
================================  ============================================

A ring serves at most one access a cycle. The writer gives each ring one write every 90 cycles in
func_hi and every 45 in func_lo, so a read request waits at most one cycle for it in normal traffic.

Results
-------

=======================================  ========================================================
check                                    result
=======================================  ========================================================
``verilator --lint-only -Wall``          clean
yosys, slow Liberty, SRAMs black boxes   1,218 cells, 372 flops (256 of them the wrappers' output
                                         registers), 4 clock gates
OpenSTA at 8.333 ns, slow                worst setup slack +1.46 ns, SRAM clock to DOUT into the
                                         wrapper's output register. Address and enable inputs of
                                         the SRAMs +5.7 ns, grant outputs +2.3 ns with 3 ns
                                         left for the requester
unit testbench                           UNIT PASS, under 1 s of simulation
=======================================  ========================================================

The testbench (tests/unit/ring_ctrl_tb.sv) keeps a reference memory of the four rings. For 120,000
cycles it draws new densities every 4,000 cycles for the writer and for both read ports, which hold
each request until it is granted and sometimes aim at the ring being written. It checks the counts,
the forwarded sample and its index, each grant against the priority rule, and the data and valid
timing of every read of a written address. A core reset halfway through checks that the counts
restart while the ring contents remain.
