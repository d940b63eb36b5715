# Register arrays to plain flops, before the memory passes of synth can reshape them

# Tcl's own proc shadows the Yosys command of that name.
yosys proc
memory_collect
memory_map
