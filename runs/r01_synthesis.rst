r01 First synthesis and the ACS count
=====================================

We synthesized the whole RTL with Yosys (read_slang, synth, dfflibmap and abc to the slow Liberty)
with the SRAMs as black boxes, hierarchy kept, and ACS_UNITS at 8. The unit authors' own runs gave the
decoder at both legal sizes.

======================================  ===========  ==================
netlist                                 cells        std-cell area
======================================  ===========  ==================
whole block, ACS_UNITS 8, no buffers    61,970       1.046 mm2
geode_vit alone, ACS_UNITS 8            4,063        .
geode_vit alone, ACS_UNITS 16           5,224        .
======================================  ===========  ==================

Lines from the Yosys statistics::

    61970 1.05E+06 cells
    10299 5.05E+05   sg13g2_dfrbpq_1
    Chip area for module '\geode_rxbb': 1046146.185000

The plan sizes the block at about 32,000 cells. Already at 8 ACS units the block is at about twice
that, so 8 comes nearest and stays. The other values from 8 to 16 do not divide 64, so the decoder
accepts only 8 and 16. Flops take half the area (10,299 of them): per-channel state in the acquisition
engine, the decoder's metric array, the derotator's CORDIC pipelines and the output FIFO. The flow's
synthesis later gave 73,848 cells without its buffers (r03), against the plan's estimate and below the
locked planned size of 64,000 times 1.5.
