# Kit views and wire values, read by every stage

read_lef $::env(KIT_TECH_LEF)
foreach lef $::env(KIT_CELL_LEFS) {
    read_lef $lef
}
# Slow and fast corners together where the stage repairs hold
if {[info exists ::env(TILE_FAST_LIBS)]} {
    define_corners slow fast
    foreach lib $::env(TILE_LIBS) {
        read_liberty -corner slow $lib
    }
    foreach lib $::env(TILE_FAST_LIBS) {
        read_liberty -corner fast $lib
    }
} else {
    foreach lib $::env(TILE_LIBS) {
        read_liberty $lib
    }
}

set_dont_use $::env(TILE_DONT_USE)

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] grade_$::env(GRADE).tcl]
source [file join [file dirname [info script]] pins.tcl]
source $::env(PNR_HOOKS)
set tile_dir $::env(TILE_DIR)
set reports [file join $tile_dir reports]
file mkdir $reports

proc load_stage {name} {
    read_db [file join $::tile_dir $name.odb]
}

proc set_tile_rc {} {
    source $::env(KIT_SET_RC)
    # Clock wires run on M5, whose resistance is well below the kit's estimate
    set_wire_rc -clock -layer $::clock_rc_layer
}

proc save_stage {name} {
    write_db [file join $::tile_dir $name.odb]
    write_def [file join $::tile_dir $name.def]
}

# Abstract for the top: pins, supply straps, and every tile layer blocked but
# for a window one spacing wider than each pin. On the path metric grid the
# window is also a pitch longer, for a V5 cut from the top. The edge pins on
# M3 get a window as long as the pin, so that the top's wires reach them from
# outside the tile: with M3 blocked whole, the router found no access point
# on 7,080 of them.
proc write_tile_abstract {file} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set die [$block getDieArea]
    foreach name {M1 M2 M4} {
        odb::dbObstruction_create $block [$tech findLayer $name] [$die xMin] [$die yMin] [$die xMax] [$die yMax]
    }
    set grid_layer [$tech findLayer $::grid_layer]
    block_round_pins $grid_layer [$grid_layer getPitch]
    block_round_pins [$tech findLayer M3] 0
    write_abstract_lef -bloat_factor 0 $file
}

# Obstructions on one layer over the whole tile but for a window round each
# signal pin on it, margin_y beyond the pin's ends
proc block_round_pins {layer margin_y} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set spacing [$layer getSpacing]
    set windows {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ne "SIGNAL"} {
            continue
        }
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[$box getTechLayer] ne $layer} {
                    continue
                }
                lappend windows [list [expr {[$box xMin] - $spacing}] [expr {max([$box yMin] - $margin_y, [$die yMin])}] \
                    [expr {[$box xMax] + $spacing}] [expr {min([$box yMax] + $margin_y, [$die yMax])}]]
            }
        }
    }
    if {[llength $windows] == 0} {
        error "abstract: no pins on [$layer getName]"
    }

    # Slabs between window edges, each blocked but for the windows that span it
    set edges [list [$die xMin] [$die xMax]]
    foreach window $windows {
        lappend edges [lindex $window 0] [lindex $window 2]
    }
    set edges [lsort -integer -unique $edges]
    set pieces 0
    foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
        set open {}
        foreach window $windows {
            lassign $window x0 y0 x1 y1
            if {$x0 <= $left && $x1 >= $right} {
                lappend open [list $y0 $y1]
            }
        }
        set y [$die yMin]
        foreach span [lsort -integer -index 0 $open] {
            lassign $span y0 y1
            if {$y0 > $y} {
                odb::dbObstruction_create $block $layer $left $y $right $y0
                incr pieces
            }
            set y [expr {max($y, $y1)}]
        }
        if {$y < [$die yMax]} {
            odb::dbObstruction_create $block $layer $left $y $right [$die yMax]
            incr pieces
        }
    }
    puts "abstract: [llength $windows] pin windows on [$layer getName], $pieces blockages round them"
}

# Paths, slack and clock arrivals of a stage at each loaded corner, in ps
proc report_tile_stage {stage} {
    set prefix [file join $::reports $stage]
    set summary [open ${prefix}_summary.rpt w]
    foreach scene [sta::scenes] {
        set corner [$scene name]
        report_checks -path_delay max -scene $corner -group_path_count 10 -fields {slew cap fanout} -digits 1 \
            > ${prefix}_setup_$corner.rpt
        report_checks -path_delay min -scene $corner -group_path_count 10 -digits 1 > ${prefix}_hold_$corner.rpt
        foreach {check side} {setup max hold min} {
            puts $summary [format "%s_wns_%s_ps %.1f" $check $corner \
                [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]]
            puts $summary [format "%s_tns_%s_ps %.1f" $check $corner \
                [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
        }
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators > ${prefix}_electrical.rpt

    # Arrivals at the registers, as the port budgets count them
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        report_clock_skew > ${prefix}_skew.rpt
        dict for {corner pins} [::clock_arrival::sinks core_clk] {
            set times [dict values $pins]
            puts $summary [format "clock_%s_sinks %d" $corner [llength $times]]
            puts $summary [format "clock_%s_latency_min_ps %.1f" $corner [tcl::mathfunc::min {*}$times]]
            puts $summary [format "clock_%s_latency_mean_ps %.1f" $corner [::clock_arrival::mean $pins]]
            puts $summary [format "clock_%s_latency_max_ps %.1f" $corner [tcl::mathfunc::max {*}$times]]
        }
    }

    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
    set cell_area 0.0
    set instances 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[string match {FILLER*} [$master getName]] || [string match {DECAP*} [$master getName]]} {
            continue
        }
        incr instances
        set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
    puts $summary "instances $instances"
    puts $summary [format "cell_area_um2 %.1f" $cell_area]
    puts $summary [format "utilization %.3f" [expr {$cell_area / $core_area}]]
    close $summary
}

# SLVT where it pays. Left free, repair takes nearly half the cells to SLVT,
# far over the specification's 25%, so only the cells of the paths that still
# miss setup after repair take their SLVT twin; cells kept by dont_touch stay.
proc swap_late_paths_to_slvt {margin} {
    set twins {}
    foreach end [find_timing_paths -path_delay max -slack_max $margin -group_path_count 5000 -endpoint_path_count 1] {
        foreach pin [[$end path] pins] {
            if {[sta::is_clock $pin]} {
                continue
            }
            set cell [get_cells -of_objects $pin]
            set inst [[ord::get_db_block] findInst [get_full_name $cell]]
            if {$inst eq "NULL" || [$inst isDoNotTouch]} {
                continue
            }
            set master [get_property $cell ref_name]
            if {[regexp {^(.*)_ASAP7_75t_(L|R)$} $master -> base vt]} {
                dict set twins [get_full_name $cell] ${base}_ASAP7_75t_SL
            }
        }
    }
    unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
    dict for {name twin} $twins {
        replace_cell [get_cells $name] [get_lib_cells $twin]
    }
    set_dont_use [get_lib_cells *_ASAP7_75t_SL]
    return [dict size $twins]
}

proc slvt_share {} {
    set cells 0
    set slvt 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
            continue
        }
        incr cells
        if {[string match *_ASAP7_75t_SL $master]} {
            incr slvt
        }
    }
    return [expr {double($slvt) / $cells}]
}

proc repair_late_paths_with_slvt {margin estimate} {
    for {set round 1} {$round <= 3} {incr round} {
        set swapped [swap_late_paths_to_slvt $margin]
        estimate_parasitics $estimate
        puts [format "SLVT round %d: %d cells, share %.1f%%, worst setup %.1f ps" $round $swapped \
            [expr {100 * [slvt_share]}] [sta::time_sta_ui [sta::worst_slack_cmd max]]]
        if {$swapped == 0} {
            break
        }
    }
    if {[slvt_share] > $::slvt_share_limit} {
        error [format "SLVT share %.1f%% over the flow's limit of %.0f%%" \
            [expr {100 * [slvt_share]}] [expr {100 * $::slvt_share_limit}]]
    }
}

# The global router ends with overflow without an error. Its congestion
# report lists each overfull gcell edge and is written only where there is
# one, so a stale report goes first; detailed routing starts only with none.
proc congestion_report {name} {
    set report [file join $::reports $name]
    file delete $report
    return $report
}

proc check_overflow {report} {
    set edges 0
    if {[file exists $report]} {
        set channel [open $report r]
        set edges [regexp -all -line {^violation type:} [read $channel]]
        close $channel
    }
    puts "global route overflow: $edges gcell edges"
    if {$edges > 0} {
        error "global route overflows on $edges gcell edges, see $report"
    }
}

# Scan shift times every input from the mean clock arrival with no hold
# allowance, 20 ps earlier than functional mode does. Hold is repaired once
# more with the inputs that early and the functional clock in view, so that
# no hold buffer lands on a path that functional setup needs.
proc repair_shift_hold {margin} {
    set_input_delay {*}[at_mean_arrival core_clk] -min 0 [all_inputs -no_clocks]
    repair_timing -hold -hold_margin $margin
    read_sdc $::env(TILE_SDC)
    set_propagated_clock [all_clocks]
}
