# Kit and macro views, read by every top stage

read_lef $::env(KIT_TECH_LEF)
foreach lef [concat $::env(KIT_CELL_LEFS) $::env(KIT_FAKERAM_LEFS) $::env(TOP_TILE_LEF)] {
    read_lef $lef
}
foreach lib $::env(TOP_LIBS) {
    read_liberty $lib
}
set_dont_use $::env(TOP_DONT_USE)

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] tile_order.tcl]
source $::env(PNR_HOOKS)
set top_dir $::env(TOP_DIR)
set reports [file join $top_dir reports]
file mkdir $reports

proc load_stage {name} {
    read_db [file join $::top_dir $name.odb]
}

proc save_stage {name} {
    write_db [file join $::top_dir $name.odb]
    write_def [file join $::top_dir $name.def]
}

proc set_top_rc {} {
    source $::env(KIT_SET_RC)
    # The kit gives M8 and M9 no resistance, which stops the grid analysis
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
    set_wire_rc -clock -layer M5
}

# Instances of one master, sorted by name
proc instances_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc um {value} {
    return [expr {round($value * [[ord::get_db_block] getDefUnits])}]
}

# x of the first path metric pin on the tile's M5 grid, in the master's frame
proc tile_grid_pin_x {master} {
    foreach mterm [$master getMTerms] {
        if {![string match pm_* [$mterm getName]]} {
            continue
        }
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] eq "M5"} {
                    return [expr {([$box xMin] + [$box xMax]) / 2}]
                }
            }
        }
    }
    error "[$master getName] has no path metric pin on M5"
}

# Every path metric pin of every tile on one of the top's M5 tracks
proc check_tile_grid_pins {} {
    set block [ord::get_db_block]
    set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer M5]]
    set origin [lindex [$grid getGridX] 0]
    set pitch [expr {[lindex [$grid getGridX] 1] - $origin}]
    set pins 0
    set off {}
    foreach inst [instances_of acs_tile] {
        set box [$inst getBBox]
        set mirrored [expr {[$inst getOrient] in {MY R180}}]
        foreach mterm [[$inst getMaster] getMTerms] {
            if {![string match pm_* [$mterm getName]]} {
                continue
            }
            foreach mpin [$mterm getMPins] {
                foreach shape [$mpin getGeometry] {
                    if {[[$shape getTechLayer] getName] ne "M5"} {
                        continue
                    }
                    incr pins
                    set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
                    set x [expr {$mirrored ? [$box xMax] - $x : [$box xMin] + $x}]
                    if {($x - $origin) % $pitch != 0} {
                        lappend off "[$inst getName]/[$mterm getName]"
                    }
                }
            }
        }
    }
    puts "tile grid pins on the top's M5 tracks: [expr {$pins - [llength $off]}] of $pins"
    if {$pins != 16 * 1664 || [llength $off] > 0} {
        error "tile grid pins: $pins found, [llength $off] off the M5 tracks, such as [lrange $off 0 4]"
    }
}

# Bit 0 to 3 of a 13-bit path metric on a tile's path metric pin, which the
# top ties low at the inputs and leaves unloaded at the outputs
proc pm_low_bit {pin_name} {
    if {![regexp {\[([0-9]+)\]$} $pin_name -> index]} {
        error "path metric pin $pin_name has no bit index"
    }
    return [expr {$index % 13 < 4}]
}

# Path metric shuffle: the nets between tile pins, with any repeaters on them.
# Setup repair also repeats with inverter pairs, whose nets must keep to the
# shuffle's layers like the rest of the hop. Bits 3:0 of each metric are not
# routed: their inputs hang on ties and their outputs are open.
proc shuffle_nets {} {
    set found [dict create]
    set open {}
    set wired_low {}
    foreach inst [instances_of acs_tile] {
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {![string match pm_* $pin]} {
                continue
            }
            set net [$iterm getNet]
            if {[pm_low_bit $pin]} {
                if {$net ne "NULL" && [$iterm isInputSignal]} {
                    set driver [$net getFirstOutput]
                    if {$driver eq "NULL" || ![string match TIELO* [[[$driver getInst] getMaster] getName]]} {
                        lappend wired_low "[$inst getName]/$pin"
                    }
                } elseif {$net ne "NULL" && [llength [$net getITerms]] > 1} {
                    lappend wired_low "[$inst getName]/$pin"
                }
                continue
            }
            if {$net eq "NULL"} {
                lappend open "[$inst getName]/$pin"
                continue
            }
            dict set found [$net getName] $net
        }
    }
    if {[llength $open] > 0} {
        error "shuffle nets: [llength $open] tile pins without a net, such as [lrange $open 0 4]"
    }
    if {[llength $wired_low] > 0} {
        error "shuffle nets: [llength $wired_low] pins of bits 3:0 are wired, such as [lrange $wired_low 0 4]"
    }
    set next [dict values $found]
    while {[llength $next] > 0} {
        set nets $next
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                set master [[$iterm getInst] getMaster]
                if {[$master isBlock] || ![regexp {^(BUF|INV)} [$master getName]]} {
                    continue
                }
                foreach other [[$iterm getInst] getITerms] {
                    set other_net [$other getNet]
                    if {[$other getSigType] eq "SIGNAL" && $other_net ne "NULL" && ![dict exists $found [$other_net getName]]} {
                        dict set found [$other_net getName] $other_net
                        lappend next $other_net
                    }
                }
            }
        }
    }
    if {[dict size $found] < 16 * 576} {
        error "shuffle nets: [dict size $found] found, fewer than the 9216 routed tile outputs"
    }
    return [dict keys $found]
}

# Logic driven by a set of registers, up to the next registers or blocks
proc bmu_logic {registers} {
    set seen [dict create]
    foreach inst $registers {
        dict set seen [$inst getName] 1
    }
    set logic {}
    set next $registers
    while {[llength $next] > 0} {
        set insts $next
        set next {}
        foreach inst $insts {
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
                foreach load [[$iterm getNet] getITerms] {
                    set cell [$load getInst]
                    set master [$cell getMaster]
                    if {[dict exists $seen [$cell getName]] || [$master isBlock]} continue
                    if {[regexp {^(SDF|DFF|DHL|DLL|ICG)} [$master getName]]} continue
                    dict set seen [$cell getName] 1
                    lappend logic $cell
                    lappend next $cell
                }
            }
        }
    }
    return $logic
}

# Ties of the tiles' constant pins, one for each run of adjacent pins of one
# value, fixed in the first row clear of the tile's halo beneath the run.
# Their nets are named tile_tie_net_* so that later steps can hold them.
proc share_tile_ties {} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set halo [um $::macro_halo]
    set gap [um $::tie_run_gap]
    set site_rows [$block getRows]
    set taken [dict create]
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] in {LOCKED FIRM} && ![[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
        }
    }
    set created 0
    set removed 0
    foreach tile [instances_of acs_tile] {
        set tile_box [$tile getBBox]
        # Constant pins of this tile by tie master, with their x and edge
        set runs [dict create]
        foreach iterm [$tile getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} continue
            set driver ""
            foreach other [$net getITerms] {
                if {[$other isOutputSignal] && [string match TIE* [[[$other getInst] getMaster] getName]]} {
                    set driver $other
                }
            }
            if {$driver eq ""} continue
            set pin_box [$iterm getBBox]
            set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
            set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
            set edge [expr {$y - [$tile_box yMin] < [$tile_box yMax] - $y ? "south" : "north"}]
            set key [list [[[$driver getInst] getMaster] getName] [[$driver getMTerm] getName] $edge]
            dict lappend runs $key [list $x $iterm $driver]
        }
        dict for {key pins} $runs {
            lassign $key master port edge
            set pins [lsort -integer -index 0 $pins]
            set groups {}
            set group {}
            set last ""
            foreach pin $pins {
                if {$last ne "" && [lindex $pin 0] - $last > $gap} {
                    lappend groups $group
                    set group {}
                }
                lappend group $pin
                set last [lindex $pin 0]
            }
            lappend groups $group
            foreach group $groups {
                set x [expr {([lindex $group 0 0] + [lindex $group end 0]) / 2}]
                set row [tie_row $site_rows $tile_box $edge $halo $x]
                set tie [odb::dbInst_create $block [[ord::get_db] findMaster $master] tile_tie_$created]
                set width [[$tie getMaster] getWidth]
                set site [[$row getSite] getWidth]
                set row_box [$row getBBox]
                set location [expr {[$row_box xMin] + (($x - $width / 2 - [$row_box xMin]) / $site) * $site}]
                set location [free_spot $row $location $width $taken]
                dict lappend taken [$row_box yMin] [list $location [expr {$location + $width}]]
                $tie setOrient [$row getOrient]
                $tie setLocation $location [$row_box yMin]
                $tie setPlacementStatus LOCKED
                set net [odb::dbNet_create $block tile_tie_net_$created]
                [$tie findITerm $port] connect $net
                foreach pin $group {
                    lassign $pin x iterm driver
                    $iterm disconnect
                    $iterm connect $net
                }
                incr created
            }
        }
    }
    # Ties left without a load
    foreach inst [$block getInsts] {
        if {![string match TIE* [[$inst getMaster] getName]] || [string match tile_tie_* [$inst getName]]} continue
        set loads 0
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [$iterm getSigType] eq "SIGNAL"} {
                set loads [expr {$loads + [llength [[$iterm getNet] getITerms]] - 1}]
            }
        }
        if {$loads == 0} {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$iterm getSigType] eq "SIGNAL"} {
                    $iterm disconnect
                    odb::dbNet_destroy $net
                }
            }
            odb::dbInst_destroy $inst
            incr removed
        }
    }
    puts "tile ties: $created shared ties placed, $removed single ties removed"
}

# Row just beyond a tile's halo on its south or north edge, holding x
proc tie_row {rows tile_box edge halo x} {
    set best ""
    foreach row $rows {
        set box [$row getBBox]
        if {$x < [$box xMin] || $x >= [$box xMax]} continue
        if {$edge eq "south"} {
            set clear [expr {[$box yMax] <= [$tile_box yMin] - $halo}]
            set distance [expr {[$tile_box yMin] - [$box yMax]}]
        } else {
            set clear [expr {[$box yMin] >= [$tile_box yMax] + $halo}]
            set distance [expr {[$box yMin] - [$tile_box yMax]}]
        }
        if {$clear && ($best eq "" || $distance < $best_distance)} {
            set best $row
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no row beyond the $edge edge of the tile at [$tile_box xMin] [$tile_box yMin]"
    }
    return $best
}

# First site from x eastward in a row that no fixed cell or earlier tie holds
proc free_spot {row x width taken} {
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set held {}
    if {[dict exists $taken [$box yMin]]} {
        set held [dict get $taken [$box yMin]]
    }
    set moved 1
    while {$moved} {
        set moved 0
        foreach span $held {
            lassign $span low high
            if {$x < $high && $x + $width > $low} {
                set x [expr {[$box xMin] + (($high - [$box xMin] + $site - 1) / $site) * $site}]
                set moved 1
            }
        }
    }
    return $x
}
