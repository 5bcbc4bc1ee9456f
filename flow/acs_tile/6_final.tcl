# ACS tile final checks, the routed database, DEF and netlist, and timing on
# extracted parasitics at the slow and fast corners

source [file join [file dirname [info script]] kit.tcl]
load_stage $::env(TILE_ROUTED)
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
set_propagated_clock [all_clocks]
set_tile_rc

# Checks
check_placement -verbose
set drc_report [file join $reports final_drc.rpt]
drt::check_drc -output_file $drc_report
set channel [open $drc_report r]
set markers [regexp -all -line {^violation type:} [read $channel]]
close $channel
set antennas [check_antennas -report_file [file join $reports final_antennas.rpt]]
set wiring [count_wiring_faults]
puts "final checks: $markers routing markers, $antennas antenna violations, $wiring wiring faults"
if {$markers + $antennas + $wiring > 0} {
    error "the routed tile fails its checks"
}

# The database and DEF go out before extraction, which drops the router's
# patches
save_stage 6_final
write_verilog -remove_cells $physical_only_cells [file join $tile_dir 6_final.v]

# Timing on extracted parasitics
extract_parasitics -ext_model_file $::env(KIT_RCX_RULES)
set spef [file join $tile_dir 6_final.spef]
write_spef $spef
read_spef $spef
report_tile_stage final
