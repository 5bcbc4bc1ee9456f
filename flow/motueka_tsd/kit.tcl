# Kit and macro views, read by every top stage

read_lef $::env(KIT_TECH_LEF)
foreach lef [concat $::env(KIT_CELL_LEFS) $::env(KIT_FAKERAM_LEFS) $::env(TOP_TILE_LEF)] {
    read_lef $lef
}
# Slow and fast corners together where the stage repairs hold
if {[info exists ::env(TOP_FAST_LIBS)]} {
    define_corners slow fast
    foreach lib $::env(TOP_LIBS) {
        read_liberty -corner slow $lib
    }
    foreach lib $::env(TOP_FAST_LIBS) {
        read_liberty -corner fast $lib
    }
} else {
    foreach lib $::env(TOP_LIBS) {
        read_liberty $lib
    }
}
set_dont_use $::env(TOP_DONT_USE)

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] grade_$::env(GRADE).tcl]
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

# x of the first signal pin of a tile on one layer, in the master's frame:
# the path metric grid on M5, the edge pins on M3
proc tile_pin_x {master layer} {
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} {
            continue
        }
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] eq $layer} {
                    return [expr {([$box xMin] + [$box xMax]) / 2}]
                }
            }
        }
    }
    error "[$master getName] has no signal pin on $layer"
}

# Every signal pin of every tile on one of the top's tracks: 1,664 path
# metric pins on M5 and 589 edge pins on M3 (the clock pin is no signal pin)
proc check_tile_grid_pins {} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set pins 0
    set off {}
    foreach layer_name {M5 M3} {
        set grid [$block findTrackGrid [$tech findLayer $layer_name]]
        set origin [lindex [$grid getGridX] 0]
        set pitch [expr {[lindex [$grid getGridX] 1] - $origin}]
        foreach inst [instances_of acs_tile] {
            set box [$inst getBBox]
            set mirrored [expr {[$inst getOrient] in {MY R180}}]
            foreach mterm [[$inst getMaster] getMTerms] {
                if {[$mterm getSigType] ne "SIGNAL"} {
                    continue
                }
                foreach mpin [$mterm getMPins] {
                    foreach shape [$mpin getGeometry] {
                        if {[[$shape getTechLayer] getName] ne $layer_name} {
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
    }
    puts "tile pins on the top's M5 and M3 tracks: [expr {$pins - [llength $off]}] of $pins"
    if {$pins != 16 * (1664 + 589) || [llength $off] > 0} {
        error "tile pins: $pins found, [llength $off] off the top's tracks, such as [lrange $off 0 4]"
    }
}

# Tile pins under supply metal: no VDD or VSS shape of the top on M5 to M7,
# via pads included, may cover a tile's M5 grid pin, since the top reaches
# each pin from M6 straight above it
proc check_pins_clear_of_supply {report} {
    set block [ord::get_db_block]
    set bin [um 2.0]
    set shapes [dict create]
    foreach name {VDD VSS} {
        foreach wire [[$block findNet $name] getSWires] {
            foreach sbox [$wire getWires] {
                set boxes [expr {[$sbox isVia] ? [$sbox getViaBoxes] : [list $sbox]}]
                foreach box $boxes {
                    set layer [[$box getTechLayer] getName]
                    if {$layer ni {M5 M6 M7}} {
                        continue
                    }
                    set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                    for {set i [expr {[$box xMin] / $bin}]} {$i <= [$box xMax] / $bin} {incr i} {
                        for {set j [expr {[$box yMin] / $bin}]} {$j <= [$box yMax] / $bin} {incr j} {
                            dict lappend shapes "$i,$j" [list $layer $name {*}$rect]
                        }
                    }
                }
            }
        }
    }
    set pins 0
    set covered {}
    foreach inst [instances_of acs_tile] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
                continue
            }
            set mpin [lindex [[$iterm getMTerm] getMPins] 0]
            set layers [lsort -unique [lmap shape [$mpin getGeometry] {[$shape getTechLayer] getName}]]
            if {$layers ne "M5"} {
                continue
            }
            incr pins
            set pin [$iterm getBBox]
            set hits {}
            for {set i [expr {[$pin xMin] / $bin}]} {$i <= [$pin xMax] / $bin} {incr i} {
                for {set j [expr {[$pin yMin] / $bin}]} {$j <= [$pin yMax] / $bin} {incr j} {
                    if {![dict exists $shapes "$i,$j"]} {
                        continue
                    }
                    foreach shape [dict get $shapes "$i,$j"] {
                        lassign $shape layer net x0 y0 x1 y1
                        if {$x0 < [$pin xMax] && $x1 > [$pin xMin] && $y0 < [$pin yMax] && $y1 > [$pin yMin]} {
                            lappend hits "$net $layer"
                        }
                    }
                }
            }
            if {[llength $hits] > 0} {
                lappend covered "[$inst getName]/[[$iterm getMTerm] getName] under [lindex [lsort -unique $hits] 0]"
            }
        }
    }
    set channel [open $report w]
    puts $channel "tile_grid_pins $pins"
    puts $channel "pins_under_supply [llength $covered]"
    foreach entry [lrange $covered 0 99] {
        puts $channel "  $entry"
    }
    close $channel
    puts "tile grid pins under supply metal on M5 to M7: [llength $covered] of $pins"
    if {$pins != 16 * 1664 || [llength $covered] > 0} {
        error "tile grid pins: $pins found, [llength $covered] under supply metal, such as [lrange $covered 0 2]"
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

# Clock pins of the SRAMs, which stay off the tree while it is built
proc sram_clock_pins {} {
    set pins {}
    foreach inst [concat [instances_of fakeram_256x128] [instances_of fakeram7_256x32]] {
        lappend pins [$inst findITerm clk]
    }
    return $pins
}

# Registers that drive an SRAM's inputs, through buffers and inverters
proc sram_write_registers {sram} {
    set registers [dict create]
    foreach iterm [$sram getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "clk" || [$iterm getNet] eq "NULL"} {
            continue
        }
        set net [$iterm getNet]
        for {set depth 0} {$depth < 8} {incr depth} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} {
                break
            }
            set inst [$driver getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(SDFH|DFF)} $master]} {
                dict set registers [$inst getName] $inst
                break
            }
            if {![regexp {^(BUF|INV|HB)} $master]} {
                break
            }
            set net [[$inst findITerm A] getNet]
        }
    }
    return [dict values $registers]
}

# Each SRAM gets a clock buffer of its own beside its clock pin, driven from
# the deepest tree net that arrives at least sram_clock_lead before the
# earliest of its write registers. Those registers then launch after the
# SRAM's 50 ps hold window instead of needing delay cells on every input, and
# the short write paths give up that time. Driven straight from a leaf, the
# pins on the far corner of the macros got up to 345 ps of wire, and a buffer
# on the nearest leaf's input clocked them some 60 ps after their registers,
# which left 2,400 inputs to hold repair.
proc hang_srams_on_tree {} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::sram_clock_buffer]
    set report [open [file join $::reports sram_clock.rpt] w]
    set hung [dict create]
    foreach pin [sram_clock_pins] {
        set sram [$pin getInst]
        set earliest ""
        set leaves [dict create]
        foreach register [sram_write_registers $sram] {
            set clock_pin [$register findITerm CLK]
            set arrival [get_property [get_pins [$register getName]/CLK] arrival_min_rise]
            if {$earliest eq "" || $arrival < $earliest} {
                set earliest $arrival
            }
            dict incr leaves [[$clock_pin getNet] getName]
        }
        if {$earliest eq ""} {
            error "[$sram getName] has no write register"
        }
        set target [expr {$earliest - $::sram_clock_lead}]
        set tap [$block findNet [lindex [lsort -stride 2 -index 1 -integer -decreasing $leaves] 0]]
        set tap_arrival $earliest
        while {$tap_arrival > $target} {
            set driver [$tap getFirstOutput]
            if {$driver eq "NULL" || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
                break
            }
            set tap [[[$driver getInst] findITerm A] getNet]
            set tap_driver [$tap getFirstOutput]
            if {$tap_driver eq "NULL"} {
                set tap_arrival 0.0
            } else {
                set tap_arrival [get_property [get_pins [[$tap_driver getInst] getName]/[[$tap_driver getMTerm] getName]] arrival_max_rise]
            }
        }
        set name [string map {. _} [$sram getName]]
        set buffer [odb::dbInst_create $block $master ${name}_clkbuf]
        set net [odb::dbNet_create $block ${name}_clk]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $tap
        [$buffer findITerm Y] connect $net
        $pin connect $net
        set box [$pin getBBox]
        $buffer setLocation [$box xMin] [$box yMin]
        $buffer setPlacementStatus PLACED
        puts $report [format "%s clk from %s (%.1f ps), earliest write register %.1f ps" \
            [$sram getName] [$tap getName] $tap_arrival $earliest]
        dict lappend hung [$tap getName] $buffer
    }

    # A tap that feeds several SRAM buffers gets a trunk buffer of its own
    # beside the tap's driver, on the same input, placed amid the SRAM
    # buffers. All 18 SRAMs chose the root's net, whose far SRAM buffers then
    # saw 336 ps of slew, over the 320 ps limit.
    if {$::sram_clock_trunk ne ""} {
        set trunk_master [[ord::get_db] findMaster $::sram_clock_trunk]
        dict for {tap_name buffers} $hung {
            if {[llength $buffers] < 2} {
                continue
            }
            set tap [$block findNet $tap_name]
            set driver [$tap getFirstOutput]
            if {$driver eq "NULL"} {
                error "SRAM clock tap $tap_name has no driver"
            }
            set feed [[[$driver getInst] findITerm A] getNet]
            set trunk [odb::dbInst_create $block $trunk_master ${tap_name}_sram_trunk]
            set net [odb::dbNet_create $block ${tap_name}_sram]
            $net setSigType CLOCK
            [$trunk findITerm A] connect $feed
            [$trunk findITerm Y] connect $net
            set xs {}
            set ys {}
            foreach buffer $buffers {
                [$buffer findITerm A] disconnect
                [$buffer findITerm A] connect $net
                lappend xs [[$buffer getBBox] xCenter]
                lappend ys [[$buffer getBBox] yCenter]
            }
            set xs [lsort -integer $xs]
            set ys [lsort -integer $ys]
            $trunk setLocation [lindex $xs [expr {[llength $xs] / 2}]] [lindex $ys [expr {[llength $ys] / 2}]]
            $trunk setPlacementStatus PLACED
            puts $report "[$trunk getName]: [llength $buffers] SRAM clock buffers, fed beside $tap_name"
        }
    }
    close $report
}

# The global router's congestion report lists each overfull gcell edge and
# is written only where there is one, so a stale report goes first
proc congestion_report {name} {
    set report [file join $::reports $name]
    file delete $report
    return $report
}

# Overfull gcell edges of a global route, from the router's report. Edges
# whose one net ends at a tile pin in a gcell with no capacity on the pin's
# access layer are counted apart, since they point at supply metal over a pin.
proc check_overflow {report} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set edges 0
    set pin_access 0
    set other {}
    set lines {}
    set edge_list {}
    if {[file exists $report]} {
        set channel [open $report r]
        set text [read $channel]
        close $channel
        foreach entry [lrange [regexp -all -inline -line {^violation type:.*$|^\s*srcs:.*$|^\s*comment:.*$|^\s*bbox = .*$} $text] 0 end] {
            lappend lines [string trim $entry]
        }
        set edge {}
        foreach line $lines {
            if {[string match "violation type:*" $line]} {
                if {[llength $edge] > 0} {
                    lappend edge_list $edge
                }
                set edge [list type $line]
            } elseif {[string match "srcs:*" $line]} {
                lappend edge nets [regexp -all -inline {net:(\S+)} $line]
            } elseif {[regexp {capacity:(\d+) usage:(\d+)} $line -> capacity usage]} {
                lappend edge capacity $capacity usage $usage
            } elseif {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x0 y0 x1 y1]} {
                lappend edge box [list $x0 $y0 $x1 $y1]
            }
        }
        if {[llength $edge] > 0} {
            lappend edge_list $edge
        }
        foreach edge $edge_list {
            incr edges
            set nets [lmap {match name} [dict get $edge nets] {set name}]
            if {[dict get $edge capacity] == 0 && [dict get $edge usage] == 1 && [llength $nets] == 1 \
                    && [ends_at_tile_pin [$block findNet [lindex $nets 0]] [dict get $edge box] $dbu]} {
                incr pin_access
            } else {
                lappend other "[lindex $nets 0] at [dict get $edge box]"
            }
        }
    }
    puts "global route overflow: $edges gcell edges, $pin_access of them at a tile pin with no capacity"
    set summary [open [file rootname $report]_summary.rpt w]
    puts $summary "overfull_edges $edges"
    puts $summary "pin_access_edges $pin_access"
    puts $summary "other_edges [llength $other]"
    foreach edge $other {
        puts $summary "  $edge"
    }
    close $summary
}

# A net with a path metric pin of a tile in a gcell, given in microns, or in
# one of its neighbours: the report names one gcell of the overfull edge
proc ends_at_tile_pin {net box dbu} {
    if {$net eq "NULL"} {
        return 0
    }
    lassign [lmap value $box {expr {round($value * $dbu)}}] x0 y0 x1 y1
    set width [expr {$x1 - $x0}]
    set height [expr {$y1 - $y0}]
    set x0 [expr {$x0 - $width}]
    set x1 [expr {$x1 + $width}]
    set y0 [expr {$y0 - $height}]
    set y1 [expr {$y1 + $height}]
    foreach iterm [$net getITerms] {
        if {![[[$iterm getInst] getMaster] isBlock] || ![string match pm_* [[$iterm getMTerm] getName]]} {
            continue
        }
        set pin [$iterm getBBox]
        if {[$pin xMin] <= $x1 && [$pin xMax] >= $x0 && [$pin yMin] <= $y1 && [$pin yMax] >= $y0} {
            return 1
        }
    }
    return 0
}

# Timing summary of a stage, from the parasitics in use
proc report_top_stage {stage} {
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
        > [file join $::reports ${stage}_setup.rpt]
    report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
        > [file join $::reports ${stage}_hold.rpt]
    report_check_types -max_slew -max_capacitance -max_fanout -violators \
        > [file join $::reports ${stage}_electrical.rpt]
    set summary [open [file join $::reports ${stage}_summary.rpt] w]
    puts $summary [format "worst setup slack %.1f ps" [expr {[sta::worst_slack_cmd max] * 1e12}]]
    puts $summary [format "total negative slack %.1f ps" [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
    puts $summary [format "worst hold slack %.1f ps" [expr {[sta::worst_slack_cmd min] * 1e12}]]
    puts $summary [format "total negative hold slack %.1f ps" [expr {[sta::total_negative_slack_cmd min] * 1e12}]]

    # The path metric loop alone, through the tiles' outputs
    set loop_pins [get_pins u_tile_*/pm_*_out*]
    report_checks -path_delay max -through $loop_pins -group_path_count 3 -format full_clock_expanded \
        -fields {slew cap fanout} > [file join $::reports ${stage}_loop.rpt]
    set loop_ends [find_timing_paths -path_delay max -through $loop_pins -group_path_count 1 -sort_by_slack]
    if {[llength $loop_ends] == 0} {
        error "no path through the tiles' path metric outputs"
    }
    puts $summary [format "worst loop setup slack %.1f ps" [expr {[[lindex $loop_ends 0] slack] * 1e12}]]
    close $summary
}

# Routing layers. The shuffle, held to M6 and M7 from placement on, is free
# to leave them in the channels now: held to them, the detailed router found
# more nets than M7 tracks over the east tiles and beside them, where the
# repeaters of the three-row hops stand in one column of sites (148,000
# violations).
proc set_top_routing {} {
    set_routing_layers -signal M2-M7 -clock $::clock_route_layers
    dict for {layer adjustment} $::route_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    free_nets_layers [shuffle_nets]
    keep_clock_trunk_layers
}

# Nets of a clock tree from its root net, through the tree's buffers and
# inverters. With trunk_only, only the nets that drive no register or macro.
proc clock_tree_nets {root_name trunk_only} {
    set block [ord::get_db_block]
    set root [$block findNet $root_name]
    if {$root eq "NULL"} {
        error "no clock net $root_name"
    }
    set nets {}
    set next [list $root]
    while {[llength $next] > 0} {
        set current $next
        set next {}
        foreach net $current {
            set leaf 0
            foreach iterm [$net getITerms] {
                if {[$iterm getIoType] ne "INPUT"} {
                    continue
                }
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[[$inst getMaster] isBlock] || ![regexp {^(BUF|INV)} $master]} {
                    set leaf 1
                    continue
                }
                set output [$inst findITerm Y]
                if {[$output getNet] ne "NULL"} {
                    lappend next [$output getNet]
                }
            }
            if {!($trunk_only && $leaf)} {
                lappend nets [$net getName]
            }
        }
    }
    return $nets
}

# Clock trunks on the layers of the grade: every net of the tiles' tree, and
# the nets of the registers' tree above its leaves. Left to the router's
# choice of M4 to M7, whose resistance differs threefold, tile branches that
# the tree builder had balanced to 5 ps came out up to 59 ps apart at the
# global route, and port registers up to 51 ps from their mean at sign-off.
proc keep_clock_trunk_layers {} {
    if {$::clock_trunk_layers eq ""} {
        return
    }
    set nets [concat [clock_tree_nets tile_clock 0] [clock_tree_nets register_clock 1]]
    keep_nets_on_layers $nets $::clock_trunk_layers
    puts "clock trunk nets on $::clock_trunk_layers: [llength $nets]"
}

# Clock nets of the tiles and of the registers. The path metric loop
# crosses between any two tiles, so their clock pins get a tree of their own,
# which shares more of their paths and keeps them closer than the registers'
# tree did: built with the registers, the tiles read up to 100 ps apart on
# the global routes and lost some 37 ps more of the loop to the derates on
# the paths that they did not share. Each tree starts at a buffer of its own
# beside the clock port, since a buffer hung on the registers' tree became
# one of its sinks and clocked the tiles 330 ps late.
proc split_core_clock {} {
    set block [ord::get_db_block]
    set port [$block findBTerm core_clk]
    set port_net [$port getNet]
    set box [[lindex [$port getBPins] 0] getBBox]
    set loads [$port_net getITerms]
    foreach name {tile_clock register_clock} offset {1.0 2.0} {
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::clock_root_buffer] ${name}_root]
        $buffer setLocation [$box xMin] [expr {[$box yMax] + [um $offset]}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $port_net
        set net [odb::dbNet_create $block $name]
        $net setSigType CLOCK
        [$buffer findITerm Y] connect $net
        dict set root_net $name $net
    }
    foreach iterm $loads {
        set master [[$iterm getInst] getMaster]
        set net [dict get $root_net [expr {[$master getName] eq "acs_tile" ? "tile_clock" : "register_clock"}]]
        $iterm disconnect
        $iterm connect $net
    }
}

# Repeaters of the shuffle, planned by hop length. Left to slew repair, 292
# hops got chains of BUFx2 that each drove some 25 fF with 100 ps slews, and
# the worst hop took 199 ps. A hop is taken as an L from the driving pin, along
# its row on M6 and then along the load's column on M7. It gets one repeater
# for each shuffle_segment of its length beyond the first, spaced evenly, each
# moved along the L to the nearest point clear of every macro and its halo, so
# that the repeaters of a long hop stand in the channels that it crosses
# instead of in the one nearest its middle.
proc macro_boxes {} {
    set boxes {}
    set halo [um $::macro_halo]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
    return $boxes
}

# Stretches of a straight leg from a to b at a fixed cross position that no
# macro covers, as distances along the leg. axis 0 runs in x, axis 1 in y.
proc free_stretches {boxes axis cross a b offset} {
    set low [expr {min($a, $b)}]
    set high [expr {max($a, $b)}]
    set blocked {}
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        lassign [expr {$axis == 0 ? [list $y0 $y1 $x0 $x1] : [list $x0 $x1 $y0 $y1]}] c0 c1 s0 s1
        if {$cross <= $c0 || $cross >= $c1 || $s1 <= $low || $s0 >= $high} {
            continue
        }
        lappend blocked [list [expr {max($s0, $low)}] [expr {min($s1, $high)}]]
    }
    set free {}
    set start $low
    foreach span [lsort -integer -index 0 $blocked] {
        lassign $span s0 s1
        if {$s0 > $start} {
            lappend free [list $start $s0]
        }
        set start [expr {max($start, $s1)}]
    }
    if {$start < $high} {
        lappend free [list $start $high]
    }
    # As distances from a along the leg
    set along {}
    foreach span $free {
        lassign $span s0 s1
        if {$b >= $a} {
            lappend along [list [expr {$offset + $s0 - $a}] [expr {$offset + $s1 - $a}]]
        } else {
            lappend along [list [expr {$offset + $a - $s1}] [expr {$offset + $a - $s0}]]
        }
    }
    return $along
}

# Point at a distance along the L from (x0, y0) by way of (x1, y0) to (x1, y1)
proc point_along {x0 y0 x1 y1 distance} {
    set first [expr {abs($x1 - $x0)}]
    if {$distance <= $first} {
        return [list [expr {$x0 + ($x1 >= $x0 ? $distance : -$distance)}] $y0]
    }
    set rest [expr {$distance - $first}]
    return [list $x1 [expr {$y0 + ($y1 >= $y0 ? $rest : -$rest)}]]
}

# Nearest free distance to a target, after a lower bound
proc nearest_free {stretches target after} {
    set best ""
    foreach span $stretches {
        lassign $span s0 s1
        set s0 [expr {max($s0, $after)}]
        if {$s0 > $s1} {
            continue
        }
        set spot [expr {min(max($target, $s0), $s1)}]
        if {$best eq "" || abs($spot - $target) < abs($best - $target)} {
            set best $spot
        }
    }
    return $best
}

proc plan_shuffle_repeaters {} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::shuffle_repeater]
    set segment [um $::shuffle_segment]
    set boxes [macro_boxes]
    set width [$master getWidth]
    set height [$master getHeight]
    set counts [dict create]
    set added {}
    set lengths {}
    foreach net_name [lsort [shuffle_nets]] {
        set net [$block findNet $net_name]
        set driver [$net getFirstOutput]
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {$driver eq "NULL" || [llength $loads] != 1 || ![[[$driver getInst] getMaster] isBlock]} {
            error "shuffle net $net_name is not one tile output driving one tile input"
        }
        set load [lindex $loads 0]
        set x0 [[$driver getBBox] xCenter]
        set y0 [[$driver getBBox] yCenter]
        set x1 [[$load getBBox] xCenter]
        set y1 [[$load getBBox] yCenter]
        set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        lappend lengths $length
        set repeaters [expr {max(0, int(ceil(double($length) / $segment)) - 1)}]
        dict incr counts $repeaters
        if {$repeaters == 0} {
            continue
        }

        # Free stretches of both legs, then one repeater near each even share
        set stretches [concat [free_stretches $boxes 0 $y0 $x0 $x1 0] \
            [free_stretches $boxes 1 $x1 $y0 $y1 [expr {abs($x1 - $x0)}]]]
        set spots {}
        set after [um 5.0]
        for {set index 1} {$index <= $repeaters} {incr index} {
            set target [expr {$length * $index / ($repeaters + 1)}]
            set spot [nearest_free $stretches $target $after]
            if {$spot eq "" || $spot >= $length - [um 5.0]} {
                break
            }
            lappend spots $spot
            set after [expr {$spot + [um 5.0]}]
        }

        # The chain: driver net to the first repeater, each repeater's net to
        # the next, the last one's to the tile input
        $load disconnect
        set feed $net
        foreach spot $spots {
            lassign [point_along $x0 $y0 $x1 $y1 $spot] x y
            set name "shuffle_rep_[llength $added]"
            set inst [odb::dbInst_create $block $master $name]
            [$inst findITerm A] connect $feed
            set feed [odb::dbNet_create $block "${name}_net"]
            [$inst findITerm Y] connect $feed
            $inst setLocation [expr {$x - $width / 2}] [expr {$y - $height / 2}]
            $inst setPlacementStatus PLACED
            lappend added $inst
        }
        $load connect $feed
    }

    set lengths [lsort -integer $lengths]
    set dbu [$block getDefUnits]
    puts [format "shuffle hops: %d, length median %.0f um, longest %.0f um" [llength $lengths] \
        [expr {[lindex $lengths [expr {[llength $lengths] / 2}]] / double($dbu)}] \
        [expr {[lindex $lengths end] / double($dbu)}]]
    dict for {repeaters hops} [lsort -stride 2 -integer -index 0 $counts] {
        puts "shuffle hops planned with $repeaters repeaters: $hops"
    }
    puts "shuffle repeaters placed: [llength $added] of $::shuffle_repeater"
    return $added
}
