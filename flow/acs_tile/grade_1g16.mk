# ACS tile, speed grade 1g16. At 0.860 ns synthesis took 37% of the cells to
# SLVT, and placement sizes most of them back, so it maps to LVT and RVT alone
# and the layout flow puts SLVT where the paths need it.
TILE_SYNTH_DONT_USE := $(SYNTH_DONT_USE) *_ASAP7_75t_SL
