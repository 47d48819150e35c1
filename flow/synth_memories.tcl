# Register arrays before synthesis

# Map each array to one flop word per element. Left as memories, synthesis
# widens them into one word named after element 0 and folds read-address
# registers into the read port, and the flops then lose their RTL names.
memory_collect
memory_map
opt_clean
