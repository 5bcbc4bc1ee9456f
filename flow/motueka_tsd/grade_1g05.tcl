# motueka_tsd settings of speed grade 1g05 (0.952 ns)

# Shuffle: repeaters from slew repair alone
set shuffle_repeater {}

# Clock trunks on the router's choice of layers
set clock_trunk_layers {}

# Repair takes every buffer and inverter that the kit's list allows
set repair_dont_use {}

# SRAM clock buffers straight on their tap nets
set sram_clock_trunk {}
