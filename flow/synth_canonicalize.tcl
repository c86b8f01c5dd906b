# Register arrays to flops

# Map every register array to flops before synth can join its words into
# wider ones, because a flop is named after the word that it holds and the
# rtl check pairs flops by name. This also keeps memory_dff from moving
# registers behind the ROMs that proc_rom builds from case tables.
yosys proc
memory_map
