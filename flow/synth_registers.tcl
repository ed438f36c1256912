# Register names for the logic check

# Map register arrays to flip-flops
# The stock script widens each small array into one memory word, and its
# flip-flops then come out as word 0 with a long bit index instead of the
# RTL's word and bit. Processes are converted first, so that the arrays'
# writes are cells.
yosys proc
memory_collect
memory_map {t:$mem_v2} {r:WR_PORTS>0} %i
