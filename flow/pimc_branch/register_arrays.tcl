# register arrays to flip-flops
# The arrays are mapped here, before synth's memory passes see them. Those passes drop constant bit
# lanes and widen words, and memory_map then names each flop by its place in the changed memory:
# held_high_carry[0][10] came to hold bit 11, and the vectoring stages shared one word.
memory_collect
memory_map
opt_clean
