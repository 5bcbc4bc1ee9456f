# motueka_tsd global route and repair on the global routes

source [file join [file dirname [info script]] kit.tcl]
load_stage 5_cts
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
set_top_rc
if {$repair_dont_use ne ""} {
    set_dont_use [get_lib_cells $repair_dont_use]
}
skip_noise_repair

set_top_routing

set report [congestion_report grt_congestion.rpt]
global_route -congestion_iterations 50 -allow_congestion -verbose -congestion_report_file $report
estimate_parasitics -global_routing
report_top_stage grt

# Repair
global_route -start_incremental
repair_design -max_wire_length $max_wire_length -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
detailed_placement
check_placement -verbose
set report [congestion_report grt_repair_congestion.rpt]
global_route -end_incremental -congestion_report_file $report
check_overflow $report

estimate_parasitics -global_routing
report_top_stage grt_repair
save_stage 6_grt
