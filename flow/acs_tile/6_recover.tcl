# ACS tile power recovery on the routed database, in the grades whose final
# stage reads it (TILE_ROUTED): downsizing and threshold swaps where slack
# allows, judged on extracted parasitics at both corners, then the moved cells
# routed again

source [file join [file dirname [info script]] kit.tcl]
source [file join [file dirname [info script]] .. power_recovery.tcl]
load_stage 6_route
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
set_propagated_clock [all_clocks]
set_tile_rc

proc extract_tile {name} {
    extract_parasitics -ext_model_file $::env(KIT_RCX_RULES)
    set spef [file join $::tile_dir $name.spef]
    write_spef $spef
    read_spef $spef
}
extract_tile 6_recover_before
report_tile_stage recover_before

# The top's loop and its other paths through the tile take the tile's port
# paths as they are, not at their budgets. Each port's external delay is
# raised by the slack it has beyond the recovery margin and the port share,
# so that recovery takes at most the port share from any port's worst path,
# and so from the tile's timing model at that pin.
proc hold_port_slack {ports direction budget} {
    set held 0
    foreach port [get_ports $ports] {
        set slack [get_property $port slack_max]
        if {$slack eq "" || $slack > 1e20} {
            continue
        }
        set delay [format %.1f [expr {$budget + max(0.0, $slack - $::recovery_setup_margin - $::recovery_port_share)}]]
        if {$direction eq "input"} {
            set_input_delay {*}$::outside -max $delay $port
        } else {
            set_output_delay {*}$::outside -max $delay $port
        }
        incr held
    }
    return $held
}
set held 0
incr held [hold_port_slack {pm_even_in[*] pm_odd_in[*]} input $pm_input_max]
incr held [hold_port_slack {pm_lo_out[*] pm_hi_out[*]} output $pm_output_max]
if {$recovery_hold_all_ports} {
    incr held [hold_port_slack {bm_in[*] ctl_step ctl_first core_rst_n cfg_origin} input 500]
    incr held [hold_port_slack {dec_out[*]} output 550]
}
puts "power recovery: $held ports held at their slack"

# Hold in both modes. Scan shift times every input from the mean clock
# arrival with no hold allowance (repair_shift_hold), functional mode 20 ps
# later. Recovery keeps one hold floor, the worst hold slack it starts from
# (under the hold margin), so the inputs' hold delay is set where the worst
# input path in shift mode reads as the worst path in functional mode:
# neither mode then loses hold.
set func_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set_input_delay {*}[at_mean_arrival core_clk] -min 0 [all_inputs -no_clocks]
set shift_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set input_hold_delay [format %.1f [expr {max(0.0, $func_hold - $shift_hold)}]]
set_input_delay {*}[at_mean_arrival core_clk] -min $input_hold_delay [all_inputs -no_clocks]
puts "power recovery: hold $func_hold ps functional, $shift_hold ps shift; inputs held $input_hold_delay ps"
report_tile_stage recover_held

# Clock gates keep their cells, and registers keep their size: the tree was
# balanced on them. Registers may take a higher threshold voltage where
# their data input and output have the slack (recovery_registers).
set fixed_masters {DFF* SDF* ICG* TAPCELL* FILLER* DECAP*}
# SLVT cells may take a smaller SLVT twin; no cell becomes SLVT
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
set sized [power_recovery::pass size $recovery_setup_margin $recovery_hold_margin $recovery_slew_cap $fixed_masters]
set swapped [power_recovery::pass vt $recovery_setup_margin $recovery_hold_margin $recovery_slew_cap $fixed_masters \
    {SL L R} $recovery_registers]
power_recovery::write_log [file join $reports recover_changes.rpt]

# Smaller cells move their pins: legalize, fill again and route the nets
# that lost their pins
remove_fillers
global_route -start_incremental
detailed_placement
check_placement -verbose
set report [congestion_report recover_grt_congestion.rpt]
global_route -end_incremental -congestion_report_file $report
check_overflow $report
filler_placement $fill_cells
check_placement -verbose
detailed_route -bottom_routing_layer M2 -top_routing_layer M5 -verbose 1 \
    -output_drc [file join $reports recover_route_drc.rpt]

extract_tile 6_recover_after
report_tile_stage recover
save_stage 6_recover
