# ARRAY REGISTERS
# Unpacked arrays, which the front end reads as memories, are mapped here to one register per element,
# ahead of the memory passes of synth. Those passes would merge the write ports of neighbouring
# elements into one wide word and name each flop after that word (x[0][100] for the RTL's x[5][0]),
# and the rtl check, which names registers by element and bit, would then pair the wrong flops.
memory_collect
memory_map
