# motueka_tsd, speed grade 1g16: margins of the tile's timing model against
# flat timing, as the integration notes give them. Run 15 read 6.07 ps of hold
# optimism at SS at a branch metric input of the grade's tile.
MODEL_MARGIN_SETUP ?= 20
MODEL_MARGIN_HOLD ?= 7
# The final stage reads the routed database after power recovery
# (6_recover.tcl): smaller drives and higher threshold voltages where slack
# allows
TOP_ROUTED := 6_recover
