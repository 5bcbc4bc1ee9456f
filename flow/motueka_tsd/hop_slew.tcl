# motueka_tsd: the edge at every path metric input of the tiles, over all
# hops of the shuffle, on the final database and the corner's extracted
# parasitics (views). Reads the layout and changes nothing.
#
# A slow edge at a tile's input costs short-circuit power in the tile's input
# buffer, which the tile's own power figure, driven by the port budgets'
# BUFx2, does not hold.

source [file join [file dirname [info script]] kit.tcl]
load_stage 6_final
set corner [string tolower $::env(VIEW_CORNER)]
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
set_top_rc
read_spef [file join $top_dir views motueka_tsd_$corner.spef]

set rows {}
foreach pin [get_pins {u_tile_*/pm_even_in* u_tile_*/pm_odd_in*}] {
    set net [[ord::get_db_block] findNet [get_full_name [get_nets -of_objects $pin]]]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        continue
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match TIE* $master]} {
        continue
    }
    lappend rows [list [get_property $pin slew_max] [get_full_name $pin] $master]
}
if {[llength $rows] == 0} {
    error "hop slew: no driven path metric input"
}
set rows [lsort -real -index 0 $rows]
set count [llength $rows]
set report [open [file join $reports hop_slew_$corner.rpt] w]
puts $report "# slew at the tiles' driven path metric inputs, corner $corner, ps"
puts $report [format "pins %d" $count]
foreach share {0.5 0.9 0.99} {
    puts $report [format "p%02d %.1f" [expr {int($share * 100)}] [lindex $rows [expr {int($share * ($count - 1))}] 0]]
}
puts $report [format "max %.1f at %s, driven by %s" {*}[lindex $rows end]]
set by_driver [dict create]
foreach row $rows {
    lassign $row slew name master
    dict lappend by_driver $master $slew
}
puts $report "# by driving cell: pins, mean, max"
foreach master [lsort [dict keys $by_driver]] {
    set slews [dict get $by_driver $master]
    puts $report [format "%-24s %6d %7.1f %7.1f" $master [llength $slews] \
        [expr {[tcl::mathop::+ {*}$slews] / [llength $slews]}] [tcl::mathfunc::max {*}$slews]]
}
foreach bound {60 100 144 200} {
    set over 0
    foreach row $rows {
        if {[lindex $row 0] > $bound} {
            incr over
        }
    }
    puts $report [format "over %d ps: %d" $bound $over]
}
close $report
