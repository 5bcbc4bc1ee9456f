# ACS tile settings of speed grade 1g16 (0.860 ns)

# Path metric outputs
set pm_output_buffer BUFx8_ASAP7_75t_L

# SLVT swaps on late paths stop the stage above this share, one point under
# the specification's 25%. The netlist of grade 1g05 needed 22.2% after the
# clock tree.
set slvt_share_limit 0.24

# Outline of grade 1g05, so that the top's floorplan and the tile's pins
# serve both grades
set tile_outline_width 41.184
