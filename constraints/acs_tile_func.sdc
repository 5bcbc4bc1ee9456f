# ACS tile, functional mode (ps, fF)

# Period and loop shares of the speed grade that the build selects
source constraints/grade_$::env(GRADE).sdc

# core_clk
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Scan enable is low in functional mode. The scan muxes and the test pins of
# the lane clock gates are then off, so only functional paths are timed here.
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads at the tile edge
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Path metric loop, one period from one tile's register to the next one's.
# At 952 ps: launch and output buffer 130 ps, shuffle wire 200 ps, and 593 ps
# for the receiving tile's input path (450 ps of ACS and setup plus the plan's
# 143 ps of derates and skew), after 29 ps of uncertainty. Each tile is held
# to its own share, with its own derates: an input is due launch + wire
# (330 ps) after the mean clock arrival, and an output must leave within the
# launch share, so its delay is 952 - 28.6 - 130 = 793.4 ps. Skew between
# tiles comes out of the top's wire share and is checked by the flat timing
# of the loop. The grade file gives the shares of each period.
set pm_input_max [format %.1f [expr {$loop_launch + $loop_wire}]]
set pm_output_max [format %.1f [expr {$core_period - $core_setup_uncertainty - $loop_launch}]]
set_input_delay {*}$outside -max $pm_input_max [get_ports {pm_even_in[*] pm_odd_in[*]}]
set_input_delay {*}$outside -min 20 [get_ports {pm_even_in[*] pm_odd_in[*]}]
set_output_delay {*}$outside -max $pm_output_max [get_ports {pm_lo_out[*] pm_hi_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {pm_lo_out[*] pm_hi_out[*]}]

# Branch metrics and step controls from the BMU registers in the facing band
set_input_delay {*}$outside -max 500 [get_ports {bm_in[*] ctl_step ctl_first}]
set_input_delay {*}$outside -min 20 [get_ports {bm_in[*] ctl_step ctl_first}]

# Synchronized reset from the top, and the origin strap, which is tied at the
# top but differs between copies, so it is timed as a slow input
set_input_delay {*}$outside -max 500 [get_ports {core_rst_n cfg_origin}]
set_input_delay {*}$outside -min 20 [get_ports {core_rst_n cfg_origin}]

# Decisions to the registers in the memory spine
set_output_delay {*}$outside -max 550 [get_ports {dec_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {dec_out[*]}]

# Scan ports, at half the period as in shift mode
set scan_port_max [format %.1f [expr {$core_period / 2.0}]]
set_input_delay {*}$outside -max $scan_port_max [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max $scan_port_max [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
