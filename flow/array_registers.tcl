# ARRAY REGISTERS
# Unpacked arrays that the front end reads as memories are mapped to one register per element here,
# ahead of synthesis. The memory passes of synthesis would otherwise merge the write ports of
# neighbouring elements into one wide word and name each flop after that word (x[0][100] for the
# RTL's x[5][0]), so that the flops no longer carry the element and bit of the RTL.
memory_collect
memory_map
