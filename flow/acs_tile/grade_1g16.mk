# ACS tile, speed grade 1g16. The tile is synthesized exactly as in grade
# 1g05, to the 952 ps constraints, and the layout flow closes 860 ps by sizing
# and SLVT. Synthesized to 860 ps, the netlist grew to 2,320 um2 (72% of the
# kept outline against 64%) without SLVT, or took 41% of its cells to SLVT.
TILE_SYNTH_GRADE := 1g05
TILE_SYNTH_DONT_USE := $(SYNTH_DONT_USE)
# The final stage reads the routed database after power recovery
# (6_recover.tcl): smaller drives and higher threshold voltages where slack
# allows
TILE_ROUTED := 6_recover
