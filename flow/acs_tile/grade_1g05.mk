# ACS tile, speed grade 1g05: synthesis maps to every threshold voltage
TILE_SYNTH_DONT_USE := $(SYNTH_DONT_USE)
