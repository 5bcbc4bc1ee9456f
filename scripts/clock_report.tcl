# Clock insertion delay and skew at every clock sink, tile alone or flat top

# {early late} of the clock's active edge at a sink, less the edge's time; or
# {} where the clock does not arrive
proc clock_sink_latency {pin clock_name edge_mark edge_time} {
    with_output_to_variable text {report_arrival $pin}
    foreach line [split $text \n] {
        set line [string trim $line]
        if {[string first "($clock_name $edge_mark)" $line] != 0} {
            continue
        }
        # (clock ^) r EARLY:LATE f EARLY:LATE, with ---:--- where none
        if {[regexp {\)\s+r\s+(\S+):(\S+)\s+f\s+(\S+):(\S+)} $line -> rise_early rise_late fall_early fall_late]} {
            foreach {early late} [list $rise_early $rise_late $fall_early $fall_late] {
                if {[string is double -strict $early] && [string is double -strict $late]} {
                    return [list [expr {$early - $edge_time}] [expr {$late - $edge_time}]]
                }
            }
        }
        return {}
    }
    return {}
}

proc clock_stats {values} {
    set count [llength $values]
    if {$count == 0} {
        return [dict create count 0]
    }
    set mids {}
    set earliest {}
    set latest {}
    foreach value $values {
        lassign $value early late
        lappend mids [expr {($early + $late) / 2.0}]
        lappend earliest $early
        lappend latest $late
    }
    set min [tcl::mathfunc::min {*}$mids]
    set max [tcl::mathfunc::max {*}$mids]
    return [dict create count $count min $min max $max mean [expr {[tcl::mathop::+ {*}$mids] / $count}] \
        skew [expr {$max - $min}] early [tcl::mathfunc::min {*}$earliest] late [tcl::mathfunc::max {*}$latest]]
}

proc clock_stats_line {label stats} {
    if {[dict get $stats count] == 0} {
        return [format "%-14s %7d %9s %9s %9s %9s %9s %9s" $label 0 - - - - - -]
    }
    return [format "%-14s %7d %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f" $label [dict get $stats count] \
        [dict get $stats min] [dict get $stats max] [dict get $stats mean] [dict get $stats skew] \
        [dict get $stats early] [dict get $stats late]]
}

proc clock_is_macro {pin} {
    set cell [get_property $pin instance]
    if {[catch {get_property $cell is_macro} macro]} {
        set macro 0
    }
    if {$macro} {
        return 1
    }
    return [string match fakeram* [get_property $cell ref_name]]
}

# Writes BASE.rpt and BASE.kv; tiles are the instance names counted apart.
# Returns {clock {sinks N skew PS ...}} for each clock.
proc clock_report_write {base title tiles} {
    set result {}
    set out [open $base.rpt w]
    puts $out "Clock insertion delay and skew, $title (ps)"
    puts $out "Latency of a sink: its active edge's arrival less the edge's time, midway between early and late."
    puts $out "skew: largest less smallest of those; early/late: earliest early and latest late arrival."
    set kv [open $base.kv w]
    foreach clock [all_clocks] {
        set name [get_name $clock]
        if {[$clock is_virtual]} {
            continue
        }
        set period [get_property $clock period]
        set waveform [$clock waveform]
        set rise_time [sta::time_sta_ui [lindex $waveform 0]]
        set fall_time [sta::time_sta_ui [lindex $waveform 1]]
        set edges {}
        foreach pin [all_registers -rise_clock $name -clock_pins] {
            dict set edges [get_full_name $pin] [list $pin ^ $rise_time]
        }
        foreach pin [all_registers -fall_clock $name -clock_pins] {
            dict set edges [get_full_name $pin] [list $pin v $fall_time]
        }
        set groups [dict create all {} top {} macros {} latches {}]
        foreach tile $tiles {
            dict set groups $tile {}
        }
        set latch_pins {}
        foreach pin [all_registers -clock $name -level_sensitive -clock_pins] {
            dict set latch_pins [get_full_name $pin] 1
        }
        set missing {}
        dict for {pin_name entry} $edges {
            lassign $entry pin mark edge_time
            set value [clock_sink_latency $pin $name $mark $edge_time]
            if {$value eq ""} {
                lappend missing $pin_name
                continue
            }
            dict lappend groups all $value
            set place [lindex [split $pin_name /] 0]
            if {[clock_is_macro $pin]} {
                dict lappend groups macros $value
            } elseif {[dict exists $groups $place] && $place ni {all top macros latches}} {
                dict lappend groups $place $value
            } else {
                dict lappend groups top $value
            }
            if {[dict exists $latch_pins $pin_name]} {
                dict lappend groups latches $value
            }
        }
        set all [clock_stats [dict get $groups all]]
        puts $out "\n### clock $name period [format %.1f $period]"
        puts $out [format "%-14s %7s %9s %9s %9s %9s %9s %9s" sinks count min max mean skew early late]
        foreach group [dict keys $groups] {
            set stats [clock_stats [dict get $groups $group]]
            if {$group in {all top} || [dict get $stats count] > 0} {
                puts $out [clock_stats_line $group $stats]
            }
        }
        if {[llength $missing] > 0} {
            puts $out "[llength $missing] sinks without an arrival of $name, such as [lrange $missing 0 4]"
        }
        if {[dict get $all count] == 0} {
            set line "clock=$name sinks=0"
        } else {
            set line "clock=$name sinks=[dict get $all count]"
            foreach key {min max mean skew early late} {
                append line [format " %s_ps=%.1f" $key [dict get $all $key]]
            }
        }
        append line " no_arrival=[llength $missing]"
        foreach group {top macros latches} {
            append line " ${group}_sinks=[dict get [clock_stats [dict get $groups $group]] count]"
        }
        set tile_stats [clock_stats [concat {*}[lmap tile $tiles { dict get $groups $tile }]]]
        if {[dict get $tile_stats count] > 0} {
            append line " tile_sinks=[dict get $tile_stats count]"
            foreach key {min max mean skew} {
                append line [format " tile_%s_ps=%.1f" $key [dict get $tile_stats $key]]
            }
        }
        puts $kv $line
        dict set result $name [dict create sinks [dict get $all count] \
            skew [expr {[dict get $all count] ? [dict get $all skew] : "none"}]]
        puts $out "\nTimer's report_clock_skew (setup, then hold) and report_clock_latency for $name:"
        with_output_to_variable text {report_clock_skew -setup -clocks $name -digits 1}
        puts $out $text
        with_output_to_variable text {report_clock_skew -hold -clocks $name -digits 1}
        puts $out $text
        with_output_to_variable text {report_clock_latency -clocks $name -digits 1}
        puts $out $text
    }
    puts $out "\n### end"
    close $out
    close $kv
    return $result
}

if {[info exists ::clock_report_procs_only] && $::clock_report_procs_only} {
    return
}
if {![info exists ::env(CLOCK_LEVEL)] || [info exists ::clock_report_loaded]} {
    # Sourced by flat_timing.tcl
    return
}
set ::clock_report_loaded 1

set ::flat_timing_procs_only 1
source [file join [file dirname [info script]] flat_timing.tcl]
set ::flat_timing_procs_only 0

set start [clock milliseconds]
set level [string tolower $::env(CLOCK_LEVEL)]
set corner [flat_corner]
set mode [flat_mode]
set reports [flat_env FLAT_REPORTS]
file mkdir $reports
switch -- $level {
    tile {
        flat_load_tile_alone $corner
        flat_read_sdc [flat_env CLOCK_TILE_SDC_[string toupper $mode]]
        set tiles {}
        set title "acs_tile alone, corner $corner, mode $mode"
    }
    flat {
        set tiles [flat_load_design $corner]
        flat_read_sdc [flat_env FLAT_SDC_[string toupper $mode]]
        set title "flat motueka_tsd, corner $corner, mode $mode"
    }
    default {
        error "clock report: CLOCK_LEVEL is $level, not tile or flat"
    }
}
sta::worst_slack_cmd max
clock_report_write [file join $reports clock_${level}_${mode}_$corner] $title $tiles
# Register to register slack of the tile alone, beside the copies' in flat timing
if {$level eq "tile"} {
    set out [open [file join $reports clock_${level}_${mode}_$corner.rpt] a]
    set from [all_registers -clock_pins]
    set to [all_registers -data_pins]
    puts $out "\nRegister to register, the tile alone: setup [flat_format [flat_worst [find_timing_paths -path_delay max -from $from -to $to -group_path_count 1]]]\
        hold [flat_format [flat_worst [find_timing_paths -path_delay min -from $from -to $to -group_path_count 1]]]"
    puts $out "Every path, the tile alone: setup [flat_format [flat_ps [sta::worst_slack_cmd max]]] hold [flat_format [flat_ps [sta::worst_slack_cmd min]]]"
    close $out
}
puts "clock report $level $mode $corner: [format %.1f [expr {([clock milliseconds] - $start) / 1000.0}]] s"
