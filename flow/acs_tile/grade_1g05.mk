# ACS tile, speed grade 1g05: synthesis to the grade's own constraints, on
# every threshold voltage
TILE_SYNTH_GRADE := 1g05
TILE_SYNTH_DONT_USE := $(SYNTH_DONT_USE)
