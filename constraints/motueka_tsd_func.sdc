# motueka_tsd functional mode (ps, fF)

# Period of the speed grade that the build selects
source constraints/grade_$::env(GRADE).sdc

# Clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

create_clock -name fabric_clk -period 2500 [get_ports fabric_clk]
set_clock_uncertainty -setup 75 [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [get_clocks fabric_clk]

# Scan is off: the chains' muxes stay on their functional input.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] motueka_tsd_common.sdc]
source /opt/signoff/sdc.tcl

# Symbol input, from the abutting front end
set core_outside [port_budget_reference core_clk]
set symbol_inputs [get_ports {sym_data[*] sym_valid sym_first}]
set_input_delay {*}$core_outside -max 380 $symbol_inputs
set_input_delay {*}$core_outside -min 0 $symbol_inputs

# Label output, to the mapper across a channel
set label_outputs [get_ports {lab_data[*] lab_valid lab_first}]
set_output_delay {*}$core_outside -max 430 $label_outputs
set_output_delay {*}$core_outside -min 0 $label_outputs

# Scan ports of the core chains, idle in this mode. Each chain starts and
# ends up to 400 um from its ports, and its flops and the ports only matter in
# shift, so both sides keep 90% of the period inside.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set scan_port_max [format %.1f [expr {$core_period / 10.0}]]
set_input_delay {*}$core_outside -max $scan_port_max $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max $scan_port_max $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs

# AHB-Lite, half the fabric period. HRESETn is released on a fabric edge and is
# timed as one more AHB input.
set fabric_outside [port_budget_reference fabric_clk]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hmastlock ahb_hready ahb_hwdata[*] fabric_rst_n}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay {*}$fabric_outside -max 1250 $ahb_inputs
set_input_delay {*}$fabric_outside -min 0 $ahb_inputs
set_output_delay {*}$fabric_outside -max 1250 $ahb_outputs
set_output_delay {*}$fabric_outside -min 0 $ahb_outputs

# Scan ports of the fabric chain, idle in this mode: a tenth of the period
# outside, as for the core chains
set_input_delay {*}$fabric_outside -max 250 [get_ports {scan_in[16]}]
set_input_delay {*}$fabric_outside -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$fabric_outside -max 250 [get_ports {scan_out[16]}]
set_output_delay {*}$fabric_outside -min 0 [get_ports {scan_out[16]}]

# Asynchronous core reset. Its loads are the asynchronous clears of the core
# reset synchronizer and of core_ready's hold flop in the fabric domain, whose
# output reaches the slave only through two synchronizing flops. It is bounded
# to one core period, up to those clears and through the hold flop to the
# first synchronizing flop, and has no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# Clock domain crossings. Every path between the clocks ends in a two-flop
# synchronizer or in data held stable by a synchronized handshake, so it is
# bounded to one core period and has no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
