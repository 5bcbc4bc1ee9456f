# Leakage of the routed tile at the slow corner (SS, 0.63 V, 100 C), from the
# kit's Liberty; switching and internal power need activity and are left to
# sign-off's workload run at TT

source [file join flow acs_tile kit.tcl]
load_stage 6_final
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
set_propagated_clock [all_clocks]
set_tile_rc
estimate_parasitics -placement

set report [file join $reports leakage_ss.rpt]
report_power -digits 6 > $report
set leakage ""
set channel [open $report r]
foreach line [split [read $channel] \n] {
    if {[regexp {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> internal switching leak total]} {
        set leakage $leak
    }
}
close $channel
if {$leakage eq ""} {
    error "no total line in $report"
}
puts [format "tile leakage at SS: %.4f mW (grade %s)" [expr {$leakage * 1e3}] $::env(GRADE)]
