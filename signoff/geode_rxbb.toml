include = "signoff/geode_rxbb.limits.toml"
design = "design.json"

# The flat design has 100,000 instances, so every tool gets three times its usual time-out.
patience = 3

# The layout is the closing ECO on the full flow's implementation of the current RTL.
[vars]
variant = "closing"

[files]
synth = "build/flow/results/ihp-sg13g2/geode_rxbb/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/geode_rxbb/$variant/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/geode_rxbb/$variant/6_final.gds"

# RELEASE 1.1 FOOTPRINT
# Release 1.2 keeps release 1.1's die, rows, pins and pin order, and its SRAMs where they stand. The
# start is the footprint that flow/footprint.tcl wrote from 1.1's final database, which holds the ten
# SRAMs as its only cells, so placement holds the SRAM places and nothing else.
[frozen]
start = "flow/release_1_1_footprint.def"
keep = ["placement", "pins", "pin_order", "outline"]

# DECKS
# The deck runs the kit's main rules, as a release of this size does. On r10's GDS the extra rules ran
# single-threaded for three hours without ending, after the main rules had finished with no marker.
[decks]
extra_rules = false

# MODES
[[mode]]
name = "func_hi"
sdc = ["constraints/func_hi.sdc"]

[[mode]]
name = "func_lo"
sdc = ["constraints/func_lo.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]

# SRAM MACROS
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# SCAN
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock root to another"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The flow swaps in scan flops at the floorplan and stitches the 8 chains after global placement, so the synthesized netlist has no scan. scan_out is tied low in the RTL and driven by the last flop of each chain in the layout."

[[crossing]]
scheme = "other"
from = ["u_regs.host_side.*"]
to = ["scan_out[7]"]
modes = ["func_hi", "func_lo"]
reason = "The chains take the host_clk root last, so chain 7 ends on a register of the host side and scan_out[7] follows a host_clk register. Which register it is follows the placement (host_rdata[8] in one layout, request_data[12] in another). The port carries data only in scan_shift, where every register shifts on scan_clk, and nothing reads it in operation."

# REGISTER PORT WIDTH
[[allow]]
what = "constant_output"
names = ["host_rdata[16]", "host_rdata[18]", "host_rdata[19]", "host_rdata[21]", "host_rdata[23]",
         "host_rdata[27]", "host_rdata[28]", "host_rdata[29]", "host_rdata[31]"]
reason = "No register is wider than 16 bits, so bits 31:16 of a read come only from ID (32'h4752_4231), and these are its zero bits."

[[allow]]
what = "unread_input"
names = ["host_wdata[16]", "host_wdata[17]", "host_wdata[18]", "host_wdata[19]", "host_wdata[20]",
         "host_wdata[21]", "host_wdata[22]", "host_wdata[23]", "host_wdata[24]", "host_wdata[25]",
         "host_wdata[26]", "host_wdata[27]", "host_wdata[28]", "host_wdata[29]", "host_wdata[30]",
         "host_wdata[31]"]
reason = "No register is wider than 16 bits, so a write takes host_wdata[15:0] and ignores the rest."

# RESETS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func_hi", "func_lo"]
reason = "rst_n asserts asynchronously and is released through u_core_reset in the core clock and through both FIFO side synchronizers. The clock mux legs take it directly, because rst_n returns the rate mux to clk_hi, and every leg input is at its reset value when rst_n rises."

[[crossing]]
scheme = "reset"
from = ["afe_rst_n"]
modes = ["func_hi", "func_lo"]
reason = "afe_rst_n joins rst_n and is released through the FIFO's write side synchronizer in afe_clk and its read side synchronizer in the core clock."

[[crossing]]
scheme = "reset"
from = ["host_rst_n"]
to = ["u_regs.host_side.host_reset_sync.*", "u_regs.host_side.acknowledge_reset_sync.*"]
modes = ["func_hi", "func_lo"]
reason = "host_rst_n enters the host side through two reset synchronizers in host_clk. host_reset_sync resets the handshake state, the request level, host_ack, host_rdata, the acknowledge resynchronizer and the interrupt synchronizer. acknowledge_reset_sync, which the core reset also asserts, clears the first acknowledge synchronizer. The held request words have no reset, so the core never reads a word that host_rst_n is clearing."

[[crossing]]
scheme = "reset"
from = ["u_core_reset.stage1"]
to = ["u_regs.host_side.acknowledge_reset_sync.*"]
modes = ["func_hi", "func_lo"]
reason = "The synchronized core reset reaches the host side only through acknowledge_reset_sync, a reset synchronizer in host_clk whose output clears the first acknowledge synchronizer, so that an acknowledge still in it is dropped and the request waits for the end of rst_n. That clear is asynchronous to host_clk, so the handshake reads the acknowledge only after acknowledge_resynchronizer, which host_rst_n alone resets (see the acknowledge's entry)."

# CHANNELIZER CROSSING
[[crossing]]
scheme = "synchroniser"
from = ["u_afe_fifo.write_gray", "u_afe_fifo.read_gray", "u_afe_fifo.overflow_gray",
        "u_afe_fifo.overflow_binary[16]"]
reason = "Gray-coded FIFO pointers and drop count, each bit through a two-flop synchronizer. The top bit of a Gray code equals the top bit of its binary count, so synthesis keeps one flop for both under either name. The synthesis of the present RTL keeps the Gray names of the pointers and names the drop count's top flop overflow_binary[16]."

[[crossing]]
scheme = "synchroniser"
from = ["u_afe_fifo.read_released"]
reason = "Level flag that the read side is out of reset. The write side takes afe_valid only after it has passed the synchronizer."

[[crossing]]
scheme = "qualified"
from = ["u_afe_fifo.g_word[*].word"]
to = ["u_afe_fifo.sample_channel", "u_afe_fifo.sample_data"]
reason = "FIFO words, read through a clock gate that opens only on a pop, which follows from the synchronized write pointer. A word is written at least two core cycles before its pointer arrives."

# REGISTER PORT CROSSING
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.host_side.request"]
reason = "Four-phase request of the register port, through a two-flop synchronizer in the core clock."

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.lqi_acknowledge"]
stages = 4
reason = "Four-phase acknowledge of the register port. The acknowledge flop drives the link quality unit's port of the same net, and the full synthesis names it lqi_acknowledge. It passes acknowledge_synchronizer and then acknowledge_resynchronizer, four host_clk flops in a row. The core reset clears the first two at any moment of host_clk, so the last two, which only host_rst_n resets, take that clear as well as the acknowledge, and only the fourth reaches the handshake state, the request level, host_ack and the gate of host_rdata."

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.interrupt"]
reason = "Level interrupt from the core registers to host_irq."

[[crossing]]
scheme = "qualified"
from = ["u_regs.host_side.request_write", "u_regs.host_side.request_address", "u_regs.host_side.request_data"]
reason = "Held request, without reset, loaded only when the host side takes a new request, which it does only with the synchronized acknowledge low. After a host reset that first capture comes at least the 150 ns minimum of host_rst_n after the request fell, longer than the core needs to see it fall. The words are therefore stable from their capture until the core has seen the request fall, across host_rst_n too, and the core samples them only while the synchronized request is high and no acknowledge is out."

[[crossing]]
scheme = "qualified"
from = ["u_regs.read_data"]
to = ["u_regs.host_side.host_rdata"]
reason = "Read word, without reset, loaded only in an access cycle and held from the core acknowledge until the next access, across rst_n too. The host side captures it once, when the acknowledge rises at the end of the resynchronizer, so host_rdata is always a completed read."

# CLOCK MUXES
[[crossing]]
scheme = "synchroniser"
from = ["u_rate_mux.leg1_sync1"]
to = ["u_rate_active_sync.stage0"]
reason = "The rate mux reports its clk_lo leg as active through u_rate_active_sync. It is a crossing only in scan_shift, where the core runs on scan_clk."

[[crossing]]
scheme = "synchroniser"
from = ["u_rate_mux.leg0_sync1", "u_rate_mux.leg1_sync1"]
gated_by = ["u_sched.rate_select"]
reason = "Cross-coupled leg enables of the glitch-free rate mux, each through the falling-edge synchronizer of the other leg. The mux select joins each request."

[[crossing]]
scheme = "synchroniser"
from = ["u_sched.rate_select"]
gated_by = ["u_rate_mux.leg0_sync1", "u_rate_mux.leg1_sync1"]
reason = "The rate select enters each leg of the rate mux through its falling-edge synchronizer, joined with the other leg's enable."

[[crossing]]
scheme = "synchroniser"
from = ["u_test_mux.leg0_sync1"]
reason = "In scan_shift the functional leg of the test mux reports that it has stopped through the scan_clk leg's synchronizer, with test_mode held high."
