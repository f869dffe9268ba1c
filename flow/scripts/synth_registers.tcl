# Register arrays (the FFT delay lines, the encode pipeline) are mapped to
# flip-flops word by word before synthesis proper. Left as memories, Yosys
# merges the write ports of a delay line into wide words and the registers lose
# the word index of their RTL names, which the RTL comparison pairs by.
yosys proc
memory_collect
memory_map
