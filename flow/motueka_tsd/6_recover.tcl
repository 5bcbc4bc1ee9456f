# motueka_tsd power recovery on the routed database, in the grades whose
# final stage reads it (TOP_ROUTED): downsizing and threshold swaps where
# slack allows, judged on extracted parasitics at both corners, then the moved
# cells routed again

source [file join [file dirname [info script]] kit.tcl]
source [file join [file dirname [info script]] .. power_recovery.tcl]
load_stage 6_eco
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
set_top_rc
set_top_routing
skip_noise_repair

proc extract_top {name} {
    extract_parasitics -ext_model_file $::env(KIT_RCX_RULES)
    set spef [file join $::top_dir $name.spef]
    write_spef $spef
    read_spef -corner slow $spef
    read_spef -corner fast $spef
}
extract_top 6_recover_before
report_top_stage recover_before

# Registers, clock gates, ties and the cells that drive or load a port keep
# their cells, and so do the repeaters of the shuffle's hops. Downsized,
# hops that met the margin here lost 10 to 20 ps once their nets were routed
# again; taken to RVT, a hop that kept 33 ps in the flow's timing kept 1 ps
# at sign-off (run 17). The weak cells that the grade keeps out of repair
# are free for the top's other cells.
set fixed_masters {DFF* SDF* ICG* TIE* TAPCELL* FILLER* DECAP* fakeram* acs_tile*}
set hop_cells {}
foreach net_name [shuffle_nets] {
    foreach iterm [[[ord::get_db_block] findNet $net_name] getITerms] {
        set inst [$iterm getInst]
        if {![[$inst getMaster] isBlock] && ![$inst isDoNotTouch]} {
            dict set hop_cells [$inst getName] $inst
        }
    }
}
set hop_cells [dict values $hop_cells]
puts "power recovery: [llength $hop_cells] repeaters on the shuffle's hops"
foreach inst $hop_cells {
    $inst setDoNotTouch 1
}
unset_dont_use [get_lib_cells {BUFx2_* BUFx3_* INVx1_* INVx2_* INVx3_*}]
set sized [power_recovery::pass size $recovery_setup_margin $recovery_hold_margin $recovery_slew_cap $fixed_masters]
set swapped [power_recovery::pass vt $recovery_setup_margin $recovery_hold_margin $recovery_slew_cap $fixed_masters]
foreach inst $hop_cells {
    $inst setDoNotTouch 0
}
power_recovery::write_log [file join $reports recover_changes.rpt]

# Slew and load limits in both modes. Under functional case analysis the
# scan enable's nets are constant, so the repairs before saw no edge on them,
# and sign-off found 16 scan enable pins over the slew limit (run 17). The
# repair cells keep to the grade's list, as in the repair on extracted routes.
if {$repair_dont_use ne ""} {
    set_dont_use [get_lib_cells $repair_dont_use]
}
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $eco_slew_margin -cap_margin $cap_margin
report_check_types -max_slew -max_capacitance -violators > [file join $reports recover_electrical_scan_free.rpt]
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

# Static IR drop. The channels between tile columns hold short stretches of
# rows that the top feeds from one VDD and one VSS strap on M5 that cross
# each stretch, over 18 nm rails. Along the VSS strap of the channel below
# the fenced BMU band the drop at sign-off rose from 0.13% at y = 251 um to
# 1.01% at y = 280 um (run 17), so its rails start high there. CTS stood the
# register tree's buffers 15 to a 6 um stretch there, and the VDD rail
# shared by the two rows that held most of them read 2.50% of drop at its far
# end, against 2.5%. Keeping those two rows' far part free moved the buffers
# to the rows below, where the VSS rail that two of them shared read 2.54%;
# keeping each rail's two rows free moved them one row a round. So each rail
# is judged with both rows that it feeds: where the clock buffers on them
# farther from the rail's strap than half the strap pitch add up to a drive
# of clock_far_drive or more, those buffers are moved to within half that
# reach of the strap on their own rows, both rows' far part is kept free, and
# the placement is legalized; the rails are judged again after each
# legalization, until none is left or clock_far_rounds have run.
proc m5_straps {net_name} {
    set straps {}
    foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "M5" || [$sbox getDX] > [$sbox getDY]} {
                continue
            }
            lappend straps [list [expr {([$sbox xMin] + [$sbox xMax]) / 2}] [$sbox yMin] [$sbox yMax]]
        }
    }
    return $straps
}

# The rails' nets by height, from the followpins on M1
proc rail_nets {} {
    set nets [dict create]
    foreach net_name {VDD VSS} {
        foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
            foreach sbox [$swire getWires] {
                if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "M1" && [$sbox getDX] > [$sbox getDY]} {
                    dict set nets [expr {([$sbox yMin] + [$sbox yMax]) / 2}] $net_name
                }
            }
        }
    }
    return $nets
}

# The row that holds x at height y: {y x0 x1}, or nothing
proc row_at {rows x y} {
    foreach row $rows {
        lassign $row ry rx0 rx1
        if {$y == $ry && $x >= $rx0 && $x <= $rx1} {
            return $row
        }
    }
    return {}
}

# The nearest strap of a net that crosses height y within a row's span
proc nearest_strap {straps y rx0 rx1 x} {
    set nearest {}
    foreach strap $straps {
        lassign $strap sx sy0 sy1
        if {$sx >= $rx0 && $sx <= $rx1 && $y >= $sy0 && $y <= $sy1} {
            if {$nearest eq "" || abs($x - $sx) < abs($x - $nearest)} {
                set nearest $sx
            }
        }
    }
    return $nearest
}

# Rails whose far clock buffers add up to min_drive or more: {rail_um net
# side strap_x drive parts buffers}, with the far part {row_y x0 x1} of both
# rows that the rail feeds
proc far_clock_rails {limit_um min_drive} {
    set block [ord::get_db_block]
    set limit [expr {$limit_um * [$block getDefUnits]}]
    set height [[[lindex [$block getRows] 0] getSite] getHeight]
    set straps [dict create VDD [m5_straps VDD] VSS [m5_straps VSS]]
    set rail_net [rail_nets]
    set rows {}
    foreach row_obj [$block getRows] {
        set box [$row_obj getBBox]
        lappend rows [list [$box yMin] [$box xMin] [$box xMax]]
    }
    set drive [dict create]
    set members [dict create]
    foreach inst [$block getInsts] {
        if {![string match clkbuf_* [$inst getName]] || [$inst isFixed]} {
            continue
        }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set row [row_at $rows $x [$box yMin]]
        if {$row eq ""} {
            continue
        }
        lassign $row ry rx0 rx1
        regexp {x(\d+)} [[$inst getMaster] getName] -> strength
        foreach rail_y [list $ry [expr {$ry + $height}]] {
            if {![dict exists $rail_net $rail_y]} {
                continue
            }
            set net_name [dict get $rail_net $rail_y]
            set sx [nearest_strap [dict get $straps $net_name] $rail_y $rx0 $rx1 $x]
            if {$sx eq "" || abs($x - $sx) <= $limit} {
                continue
            }
            set side [expr {$x > $sx ? "east" : "west"}]
            set key [list $rail_y $net_name $side $sx]
            dict incr drive $key $strength
            dict lappend members $key $inst
        }
    }
    set found {}
    dict for {key total} $drive {
        if {$total < $min_drive} {
            continue
        }
        lassign $key rail_y net_name side sx
        set parts {}
        foreach row_y [list [expr {$rail_y - $height}] $rail_y] {
            set row [row_at $rows $sx $row_y]
            if {$row eq ""} {
                continue
            }
            lassign $row ry rx0 rx1
            if {$side eq "east"} {
                lappend parts [list $ry [expr {int($sx + $limit)}] $rx1]
            } else {
                lappend parts [list $ry $rx0 [expr {int($sx - $limit)}]]
            }
        }
        lappend found [list [expr {$rail_y / 1000.0}] $net_name $side $sx $total $parts [dict get $members $key]]
    }
    return $found
}

# Smaller cells move their pins: legalize, fill again and route the nets
# that lost their pins and the cells that moved
remove_fillers
global_route -start_incremental
detailed_placement
set site_height [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]
set keep_free {}
set kept [dict create]
set units [[ord::get_db_block] getDefUnits]
set pull [expr {int($channel_clock_buffer_reach * $units / 2)}]
for {set round 1} {$round <= $clock_far_rounds} {incr round} {
    set rails [far_clock_rails $channel_clock_buffer_reach $clock_far_drive]
    if {$rails eq ""} {
        break
    }
    foreach rail $rails {
        lassign $rail rail_um net_name side sx total parts buffers
        puts [format "power recovery: round %d, %s rail at %.3f um: clock drive %d %s of its strap at %.3f um, %d buffers moved" \
            $round $net_name $rail_um $total $side [expr {$sx / double($units)}] [llength $buffers]]
        foreach inst $buffers {
            set box [$inst getBBox]
            set width [expr {[$box xMax] - [$box xMin]}]
            set x [expr {$side eq "east" ? $sx + $pull - $width / 2 : $sx - $pull - $width / 2}]
            $inst setLocation $x [$box yMin]
        }
        foreach part $parts {
            lassign $part y x0 x1
            if {[dict exists $kept $part]} {
                continue
            }
            dict set kept $part 1
            lappend keep_free [odb::dbBlockage_create [ord::get_db_block] $x0 $y $x1 [expr {$y + $site_height}]]
        }
    }
    detailed_placement
}
set left [llength [far_clock_rails $channel_clock_buffer_reach $clock_far_drive]]
puts "power recovery: [llength $keep_free] row parts kept free; $left rails over the clock drive after the last legalization"
foreach blockage $keep_free {
    odb::dbBlockage_destroy $blockage
}
check_placement -verbose
set report [congestion_report recover_grt_congestion.rpt]
global_route -end_incremental -congestion_report_file $report
check_overflow $report
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1 \
    -output_drc [file join $reports recover_route_drc.rpt]
filler_placement $fill_cells
check_placement -verbose

extract_top 6_recover_after
report_top_stage recover
save_stage 6_recover
