# motueka_tsd repair on the extracted routes, and the touched nets routed again

source [file join [file dirname [info script]] kit.tcl]
load_stage 6_route
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
set_top_rc
set_top_routing
skip_noise_repair

# Parasitics of the routed wires. The kit has one set of extraction rules,
# so both corners read the same file.
extract_parasitics -ext_model_file $::env(KIT_RCX_RULES)
set spef [file join $top_dir 6_route.spef]
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef
report_top_stage eco_before

# Repair. The global route and the detailed routes of untouched nets stay.
# The nets that still need it are the long hops between tiles, so repair
# takes no buffer or inverter weaker than x4: with them, a BUFx2 at a tile
# output left a two-row hop 48 ps short.
remove_fillers
global_route -start_incremental
set_dont_use [get_lib_cells {BUFx2_* BUFx3_* INVx1_* INVx2_* INVx3_*}]
repair_design -slew_margin $eco_slew_margin -cap_margin $cap_margin
repair_timing -setup -skip_pin_swap -setup_margin $eco_setup_margin
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
detailed_placement
check_placement -verbose
set report [congestion_report eco_grt_congestion.rpt]
global_route -end_incremental -congestion_report_file $report
check_overflow $report
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1 \
    -output_drc [file join $reports eco_route_drc.rpt]

filler_placement $fill_cells
check_placement -verbose
save_stage 6_eco
