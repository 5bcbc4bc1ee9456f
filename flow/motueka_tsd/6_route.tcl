# motueka_tsd fill and detailed route

source [file join [file dirname [info script]] kit.tcl]
load_stage 6_grt
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
set_top_rc

# Fill before detailed routing, so that the router sees the decap cells
filler_placement $fill_cells
check_placement -verbose

# The database keeps no guides, so the global route is made again on the
# repaired placement
set_top_routing
set report [congestion_report route_grt_congestion.rpt]
global_route -congestion_iterations 50 -allow_congestion -verbose -congestion_report_file $report
check_overflow $report

detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1 \
    -output_drc [file join $reports route_drc.rpt]

save_stage 6_route
