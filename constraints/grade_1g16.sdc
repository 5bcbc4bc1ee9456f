# Speed grade 1g16, 1.163 GHz: core clock and path metric loop (ps)
set core_period 860
set core_setup_uncertainty 25.8

# Loop shares ahead of the receiving tile's input pin (plan, Speed grade
# 0.860 ns)
set loop_launch 130
set loop_wire 220
