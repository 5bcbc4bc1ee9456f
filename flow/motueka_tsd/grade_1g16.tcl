# motueka_tsd settings of speed grade 1g16 (0.860 ns)

# Shuffle: one strong repeater for each 120 um of a hop beyond the first,
# standing in the channels that the hop crosses (plan, Speed grade 0.860 ns)
set shuffle_repeater BUFx12f_ASAP7_75t_L
set shuffle_segment 120.0
