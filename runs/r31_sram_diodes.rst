r31: antenna diodes at the SRAMs
================================

The closing ECO now puts an sg13g2_antennanp beside every SRAM input and beside every gate that an
SRAM output drives (flow/closing/diodes.tcl), and ``make check-antenna-gds`` runs the kit's antenna
deck on the final GDS with a diode or driver counted only from the metal that joins it to the gate.
Sign-off's antenna check reads each SRAM through its LEF alone and cannot see the SRAMs' own wires
and gates, which this deck reads in the GDS.

r31 is the first run of the current RTL from an empty build folder since r26, in a fresh clone, with
the diodes in the closing ECO.

What ran
--------

- ``make full-final`` at 56d4ad4, 8 threads (14 for routing). Stage times: netlist 178 s, synthesis
  9 s, floorplan 50 s, placement 419 s, detailed placement 104 s, clock tree 407 s, route 14,691 s,
  final 345 s. The route stage's closing repair ran three rounds, on 41, 10 and 9 misses, as r26's
  did.
- ``make check-antenna-gds`` on that full flow's final GDS, the start of the closing ECO, at 3
  threads, in about 35 minutes.
- ``make final`` at 56d4ad4 with 12 threads, the closing ECO with the diodes. Its fill stage ran with
  flow/closing/diodes.tcl as 7b2c218 has it, which allows a diode 80 um from its pin.

The full flow's final GDS
-------------------------

The strict deck found 12 gate shapes over the limit of 200, two for each gate, at the first metal
step that each breaks, since a gate's poly crosses both its n and p diffusions. The gates inside
chest_ram stand some 40 um into the SRAM from its address pins, whose nets include net36565 at
A_ADDR[4]. The report cannot name the pin of a gate inside an SRAM, since the SRAM's LEF shows no
inner wires.

==============================================  =========  ========  ====================================
gate                                            step       ratio     note
==============================================  =========  ========  ====================================
u_chest/chest_ram/read_data[38] SCD, net43587   Metal3     432.4     sign-off's antenna check finds it too
a gate inside u_chest/chest_ram                 Metal3     220.2     under A_ADDR[2] to A_ADDR[5]
a gate inside u_chest/chest_ram                 Metal3     211.0     under A_ADDR[2] to A_ADDR[5]
a gate inside u_chest/chest_ram                 Metal4     204.1     under A_ADDR[6] and A_ADDR[7]
hold43172 A, net _133890_                       Metal3     201.4
clock_gate_clone_115 SCE, net42717              Metal4     200.9
==============================================  =========  ========  ====================================

r30's closing ECO started from a full flow run of the same commit's inputs and put no diode at an
SRAM, so we expect its GDS to carry faults of the same kind. r30's GDS itself was not checked here.

Closing ECO with the diodes
---------------------------

- The edits stage adds r30's six cells and 2,986 diodes: 2,442 at SRAM inputs, 1,778 of them on
  tie cells' nets, and 544 at gates that SRAM outputs drive. Legalized with every other cell
  locked, the diodes moved 67.4 um at most, and stand up to 79.4 um from their pins. 224 stand beyond
  50 um: 215 along the data edges of chest_ram (151), ring2 (32) and surv_ram (32), and nine beside
  read registers of chest_ram and ring2.
- The global route stage held the nets that gained only a diode, so its repair could change 15
  touched nets. It added one hold buffer, as r30's did. Stage time 434 s.
- The detailed route stage took 2,538 s. Its first route began with 3,884 violations and ended with
  none. Antenna rounds then gave diodes to three nets and to one more, and the third route ended
  with no violation and no antenna fault in the router's check.
- The fill stage found a diode within 79.4 um of each of the 2,986 SRAM pins and gates, and took
  21 s.
- The final stage took 373 s. ``signoff run --only antenna`` on its database passed, with a note
  that nothing fails under the pending antenna row.

Sign-off
--------

``make signoff`` at 3c984fe, which adds the pending antenna row, ran on this build. Its edits stage
ran again for the changed diodes.tcl and wrote the same database, so no later stage ran. It ended::

    SIGNOFF FAIL geode_rxbb (not signed off): 29 passed; failed: clocks; not applicable: rebuilt, levels, faults, record

- clocks failed on 158.93 ps of clock slew, against 150, at u_afe_fifo/write_reset/stage1 CLK at the
  typical corner in func_hi, func_lo and scan_shift, with 2 of 11,086 clock pins over. The net is
  clock_sink_net_4. The closing edits move two of its sinks, write_binary[1] and write_gray[2], to
  afe leaf buffers, but the router's four diodes beside those flops (ANTENNA_312 to ANTENNA_315)
  stayed on the net, and with them some 600 um of its wire.
- The antenna check passed, with the note that nothing fails under the pending row.
- Every other check passed. Setup slack was +0.060 ns (func_hi, slow), hold slack +0.031 ns
  (scan_shift, fast), power on the workload 26.936 mW, cell area 1.6249 mm2, and the DRC deck found
  no marker.

Of the own checks, 15 of 16 passed. check-antenna-gds on the closing ECO's GDS failed on two gates,
two shapes each:

=======================================  =========  ========
gate                                     step       ratio
=======================================  =========  ========
hold43172 A, net _133890_                Metal3     201.4
clock_gate_clone_115 SCE, net42717       Metal4     200.9
=======================================  =========  ========

No gate inside an SRAM and no gate on an SRAM's net is over the limit in that GDS. Both gates above
stand on nets with no SRAM, at the ratios that the full flow's GDS gave them.
