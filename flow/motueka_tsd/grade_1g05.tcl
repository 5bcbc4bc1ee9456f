# motueka_tsd settings of speed grade 1g05 (0.952 ns)

# Shuffle: repeaters from slew repair alone
set shuffle_repeater {}
