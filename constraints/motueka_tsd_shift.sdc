# motueka_tsd scan shift mode (ps, fF)

# Functional period of the speed grade, which bounds the crossings
source constraints/grade_$::env(GRADE).sdc

# Clocks, both at the shift rate
create_clock -name core_clk -period 5000 [get_ports core_clk]
set_clock_uncertainty -setup 150 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

create_clock -name fabric_clk -period 5000 [get_ports fabric_clk]
set_clock_uncertainty -setup 150 [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [get_clocks fabric_clk]

# Every flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] motueka_tsd_common.sdc]
source /opt/signoff/sdc.tcl

# Core clock ports, half the shift period
set core_outside [port_budget_reference core_clk]
set core_inputs [get_ports {sym_data[*] sym_valid sym_first scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_outputs [get_ports {lab_data[*] lab_valid lab_first scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$core_outside -max 2500 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 2500 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# Fabric clock ports, half the shift period. Chain 16 is on the fabric clock,
# so its scan ports are timed from that clock as well.
set fabric_outside [port_budget_reference fabric_clk]
set fabric_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hmastlock ahb_hready ahb_hwdata[*] fabric_rst_n scan_in[16]}]
set fabric_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp scan_out[16]}]
set_input_delay {*}$fabric_outside -max 2500 $fabric_inputs
set_input_delay {*}$fabric_outside -min 0 $fabric_inputs
set_output_delay {*}$fabric_outside -max 2500 $fabric_outputs
set_output_delay {*}$fabric_outside -min 0 $fabric_outputs

# Asynchronous core reset, bounded as in functional mode. The flops whose
# clears it drives stay off the chains.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# Clock domain crossings. The chains never cross between the clocks, so the
# paths left are the functional synchronizers, bounded as in functional mode.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
