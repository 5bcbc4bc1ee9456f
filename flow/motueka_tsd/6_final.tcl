# motueka_tsd final checks, fill, the routed database and DEF, and the netlist

source [file join [file dirname [info script]] kit.tcl]
load_stage $::env(TOP_ROUTED)
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
set_top_rc

# Fill. Each empty site takes a filler of its neighbours' threshold voltage;
# rows that the route stage filled take none.
proc count_fill {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match FILLER* [[$inst getMaster] getName]]} {
            incr count
        }
    }
    return $count
}
set fill_before [count_fill]
filler_placement $fill_cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
puts "fill: [expr {[count_fill] - $fill_before}] filler cells added to $fill_before"

# Checks
check_placement -verbose
set drc_report [file join $reports final_drc.rpt]
file delete $drc_report
drt::check_drc -output_file $drc_report
set channel [open $drc_report r]
set markers [regexp -all -line {^violation type:} [read $channel]]
close $channel
set antennas [check_antennas -report_file [file join $reports final_antennas.rpt]]
set wiring [count_wiring_faults]
set summary [open [file join $reports final_checks.rpt] w]
puts $summary "routing_markers $markers"
puts $summary "antenna_violations $antennas"
puts $summary "wiring_faults $wiring"
close $summary
puts "final checks: $markers routing markers, $antennas antenna violations, $wiring wiring faults"
if {$markers + $antennas + $wiring > 0} {
    error "the routed top fails its checks"
}

# The database and DEF go out before any extraction, which drops the
# router's patches
save_stage 6_final
write_verilog -remove_cells $physical_only_cells [file join $top_dir 6_final.v]
