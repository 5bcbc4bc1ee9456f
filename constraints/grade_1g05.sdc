# Speed grade 1g05, 1.05 GHz: core clock and path metric loop (ps)
set core_period 952
set core_setup_uncertainty 28.6

# Loop shares ahead of the receiving tile's input pin (plan, Loop timing)
set loop_launch 130
set loop_wire 200
