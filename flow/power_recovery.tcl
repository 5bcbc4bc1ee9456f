# Power recovery on a routed database, shared by both levels.
#
# Each cell that timing does not need as it stands takes a lower-power twin:
# a smaller drive of the same function (downsizing), or the same cell in a
# higher threshold voltage (SLVT to LVT to RVT, on the same footprint). Cells
# are taken from the most slack down. A change stays only if every path
# through the cell keeps the setup margin, the worst setup and hold slack of
# the design stay at or above their floors (the margins, or the slack that
# the design already had where that is less), and the cell's output slew
# stays within the cap. Cells that no timed path reaches keep their cells.
# Both corners are loaded, so setup is judged at the slow and hold at the
# fast corner. The caller reroutes what moved.

namespace eval power_recovery {
    variable log {}
}

# Cells that may change: placed, not dont_touch, not of the clock network,
# not on a port of the block, and registers only where asked. Each comes
# with the pins whose slack judges it: its output, and a register's data
# inputs too, where its own setup check ends.
proc power_recovery::candidates {skip_masters registers} {
    set block [ord::get_db_block]
    set result {}
    foreach inst [$block getInsts] {
        if {[$inst isDoNotTouch] || [$inst isFixed]} {
            continue
        }
        set master [[$inst getMaster] getName]
        if {![string match *_ASAP7_75t_* $master]} {
            continue
        }
        set skip 0
        foreach pattern $skip_masters {
            if {[string match $pattern $master]} {
                set skip 1
                break
            }
        }
        set register [expr {$registers && [regexp {^(DFF|SDF)} $master]}]
        if {$skip && !$register} {
            continue
        }
        set skip 0
        set outputs {}
        set inputs {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            if {$register && ([[$iterm getMTerm] getSigType] eq "CLOCK" || [$net getSigType] eq "CLOCK")} {
                continue
            }
            if {[$net getSigType] eq "CLOCK" || [llength [$net getBTerms]] > 0} {
                set skip 1
                break
            }
            if {[$iterm isOutputSignal]} {
                lappend outputs $iterm
            } elseif {$register} {
                lappend inputs $iterm
            }
        }
        if {$skip || [llength $outputs] != 1} {
            continue
        }
        set pins {}
        foreach iterm [concat $outputs $inputs] {
            lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        }
        if {[sta::is_clock [lindex $pins 0]]} {
            continue
        }
        lappend result [list $inst $pins]
    }
    return $result
}

# Worst setup slack of a cell's judging pins; pins that no timed path
# reaches count as no limit, and a cell that no timed path reaches at all
# returns an empty string
proc power_recovery::pins_slack {pins} {
    set worst ""
    foreach pin $pins {
        set slack [get_property $pin slack_max]
        if {$slack eq "" || $slack > 1e6} {
            continue
        }
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# Smaller drives of a cell's function in its own threshold voltage, largest
# first: the same name up to the drive, such as BUFx4 for BUFx6f
proc power_recovery::smaller_twins {master} {
    if {![regexp {^([A-Za-z0-9]+?)x([0-9p]+f?)_ASAP7_75t_(SL|L|R)$} $master -> base drive vt]} {
        return {}
    }
    set db [ord::get_db]
    set width [[$db findMaster $master] getWidth]
    set twins {}
    foreach lib_cell [get_lib_cells ${base}x*_ASAP7_75t_$vt] {
        set name [get_name $lib_cell]
        if {![regexp "^${base}x\[0-9p\]+f?_ASAP7_75t_$vt\$" $name] || [get_property $lib_cell dont_use]} {
            continue
        }
        set twin [$db findMaster $name]
        if {$twin ne "NULL" && [$twin getWidth] < $width} {
            lappend twins [list [$twin getWidth] $name]
        }
    }
    return [lmap twin [lsort -integer -decreasing -index 0 $twins] {lindex $twin 1}]
}

# Higher threshold voltages of a cell on its footprint, nearest first
proc power_recovery::vt_twins {master vt_order} {
    if {![regexp {^(.*)_ASAP7_75t_(SL|L|R)$} $master -> base vt]} {
        return {}
    }
    set position [lsearch -exact $vt_order $vt]
    if {$position < 0} {
        return {}
    }
    set twins {}
    foreach higher [lrange $vt_order [expr {$position + 1}] end] {
        if {[llength [get_lib_cells -quiet ${base}_ASAP7_75t_$higher]] > 0} {
            lappend twins ${base}_ASAP7_75t_$higher
        }
    }
    return $twins
}

# Worst setup (max) or hold (min) slack of the design, in the SDC's time
# unit, as the margins and get_property give theirs
proc power_recovery::worst {side} {
    return [sta::time_sta_ui [sta::worst_slack_cmd $side]]
}

# One pass: kind is size or vt. Returns the number of cells changed.
proc power_recovery::pass {kind setup_margin hold_margin slew_cap skip_masters {vt_order {SL L R}} {registers 0}} {
    set setup_floor [expr {min($setup_margin, [worst max])}]
    set hold_floor [expr {min($hold_margin, [worst min])}]
    set ranked {}
    foreach candidate [candidates $skip_masters $registers] {
        lassign $candidate inst pins
        set master [[$inst getMaster] getName]
        if {$kind eq "size"} {
            set twins [smaller_twins $master]
        } else {
            set twins [vt_twins $master $vt_order]
        }
        if {[llength $twins] == 0} {
            continue
        }
        # A cell that no timed path reaches in this mode (the scan enable's
        # tree under case analysis, a scan chain's own links) keeps its cell
        set slack [pins_slack $pins]
        if {$slack eq "" || $slack < $setup_margin} {
            continue
        }
        lappend ranked [list $slack [$inst getName] $master $twins [lmap pin $pins {get_full_name $pin}]]
    }
    set changed 0
    foreach entry [lsort -real -decreasing -index 0 $ranked] {
        lassign $entry slack name master twins pin_names
        set cell [get_cells $name]
        set pins [lmap pin_name $pin_names {get_pins $pin_name}]
        set output [lindex $pins 0]
        set kept $master
        foreach twin $twins {
            replace_cell $cell [get_lib_cells $twin]
            set slack [pins_slack $pins]
            if {$slack ne "" && $slack >= $setup_margin
                && [get_property $output slew_max] <= $slew_cap
                && [worst max] >= $setup_floor
                && [worst min] >= $hold_floor} {
                set kept $twin
            } else {
                break
            }
        }
        if {[get_property $cell ref_name] ne $kept} {
            replace_cell $cell [get_lib_cells $kept]
        }
        if {$kept ne $master} {
            incr changed
            lappend power_recovery::log "$name $master $kept"
        }
    }
    puts [format "power recovery, %s: %d of %d cells changed; worst setup %.1f ps, hold %.1f ps" $kind $changed \
        [llength $ranked] [worst max] [worst min]]
    return $changed
}

proc power_recovery::write_log {file} {
    set channel [open $file w]
    puts $channel "# instance from to"
    foreach line $power_recovery::log {
        puts $channel $line
    }
    close $channel
}
