# motueka_tsd floorplan: scan flops, outline, pins, macros, regions, keep-outs and taps

source [file join [file dirname [info script]] kit.tcl]

read_verilog [file join $top_dir 1_synth.v]
link_design motueka_tsd
read_sdc $::env(TOP_SDC)

set db [ord::get_db]
set block [ord::get_db_block]

# Scan flops. SDFH keeps the name, clock, data and inverted output of the
# mapped DFFHQN and takes SE from scan_en; SI is stitched after placement.
# Flops with an asynchronous clear (the core reset synchronizer and the flop
# that holds a core reset for core_ready) map to DFFASRHQN and stay off the
# chains.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> drive vt]} {
        continue
    }
    set name [$inst getName]
    set nets [dict create]
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$flop findITerm $pin] connect $net
        }
    }
    [$flop findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan flops: $swapped swapped"

buffer_ports -buffer_cell BUFx2_ASAP7_75t_L

# Array geometry from the tile's size. Columns west to east: margin, tile,
# channel, tile, spine, tile, channel, tile, margin. Rows north to south:
# margin, row 0, band A, row 1, middle channel, row 2, band B, row 3, margin.
# The spine holds four SRAM columns and two logic channels.
set tile_master [$db findMaster acs_tile]
set tile_width [expr {[$tile_master getWidth] / double([$block getDefUnits])}]
set tile_height [expr {[$tile_master getHeight] / double([$block getDefUnits])}]
set sram_width 16.72
set spine_width [expr {4 * $sram_width + 2 * $spine_channel + 2 * $spine_clearance}]
set widths [list $west_margin $tile_width $column_channel $tile_width $spine_width \
    $tile_width $column_channel $tile_width $east_margin]
set heights [list $north_margin $tile_height $band_height $tile_height $middle_channel \
    $tile_height $band_height $tile_height $south_margin]
set array_x {0.0}
foreach width $widths {
    lappend array_x [expr {[lindex $array_x end] + $width}]
}
set die_width [lindex $array_x end]
set die_height [tcl::mathop::+ {*}$heights]
set array_y [list $die_height]
foreach height $heights {
    lappend array_y [expr {[lindex $array_y end] - $height}]
}
puts [format "die %.3f x %.3f um, tile %.3f x %.3f um (order searched at %s)" \
    $die_width $die_height $tile_width $tile_height $tile_size_searched]

# Outline. Rows start one site in from the die edge so that the edge pins
# stay clear of the cells.
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0.54 0.54 [expr {$die_width - 0.54}] [expr {$die_height - 0.54}]]
source $::env(KIT_TRACKS)

proc column_left {c} { lindex $::array_x $c }
proc column_right {c} { lindex $::array_x [expr {$c + 1}] }
proc row_top {r} { lindex $::array_y $r }
proc row_bottom {r} { lindex $::array_y [expr {$r + 1}] }
set spine_left [column_left 4]
set spine_right [column_right 4]
set spine_middle [expr {($spine_left + $spine_right) / 2}]

# Tiles, at the positions and orientations of the tile order. The tile's
# path metric pins stand on its own M5 tracks and its edge pins on its own M3
# tracks, so each copy moves by less than the two pitches' common multiple
# until both meet the top's tracks: east in the columns west of a column
# channel and west in the others, so that no channel grows. M3 only holds
# wires on its tracks, so an edge pin off them has no access point. A tile
# mirrored in x cannot meet both layers' tracks.
set tech [$db getTech]
set alignments {}
foreach layer_name {M5 M3} {
    set grid_tracks [$block findTrackGrid [$tech findLayer $layer_name]]
    set origin [lindex [$grid_tracks getGridX] 0]
    set pitch [expr {[lindex [$grid_tracks getGridX] 1] - $origin}]
    lappend alignments [list $origin $pitch [tile_pin_x $tile_master $layer_name]]
}
set tile_width_dbu [$tile_master getWidth]
foreach inst [instances_of acs_tile] {
    set name [$inst getName]
    lassign $tile_place($name) row column orient
    set x [um [column_left [lindex {1 3 5 7} $column]]]
    set y [row_bottom [lindex {1 3 5 7} $row]]
    set direction [expr {$column % 2 == 1 ? -1 : 1}]
    set found ""
    for {set step 0} {$step < 144 * [um 0.001] && $found eq ""} {incr step} {
        set shift [expr {$direction * $step}]
        set on_tracks 1
        foreach alignment $alignments {
            lassign $alignment origin pitch pin_x
            set pin_x [expr {$orient in {MY R180} ? $tile_width_dbu - $pin_x : $pin_x}]
            if {($x + $shift + $pin_x - $origin) % $pitch != 0} {
                set on_tracks 0
            }
        }
        if {$on_tracks} {
            set found $shift
        }
    }
    if {$found eq ""} {
        error "$name ($orient) cannot have both its M5 and its M3 pins on the top's tracks"
    }
    set x [expr {($x + $found) / double([$block getDefUnits])}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
}
check_tile_grid_pins

# Decision SRAMs. Each spine row holds two lane pairs; a pair's banks face the
# logic channel between them, so the west bank of each pair is mirrored to
# turn its pin edge east. Row r holds banks 2r (west stack) and 2r+1 (east).
foreach inst [instances_of fakeram_256x128] {
    set name [$inst getName]
    if {![regexp {u_bank_([0-9]+)\.u_sram_([01])} $name -> bank side]} {
        error "decision SRAM $name is not in a survivor bank"
    }
    set row [expr {$bank / 2}]
    set stack [expr {$bank % 2}]
    set stack_left [expr {$spine_left + $spine_clearance + $stack * (2 * $sram_width + $spine_channel)}]
    set x [expr {$stack_left + $side * ($sram_width + $spine_channel)}]
    set y [row_bottom [expr {1 + 2 * $row}]]
    place_macro -macro_name $name -location [list $x $y] -orientation [expr {$side == 0 ? "MY" : "R0"}]
}

# Reorder SRAMs on the east edge, pins facing the core, one above and one
# below the middle channel where the labels leave
set reorder [instances_of fakeram7_256x32]
set reorder_x [expr {$die_width - 8.36 - 2.0}]
set middle [expr {([row_top 4] + [row_bottom 4]) / 2}]
foreach inst $reorder y [list [expr {$middle + 1.0}] [expr {$middle - 43.0}]] {
    place_macro -macro_name [$inst getName] -location [list $reorder_x $y] -orientation R0
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# Pins on their sides. Symbols enter between the two BMU bands, labels leave
# beside the reorder SRAMs, AHB and the fabric clock come from the north over
# the west half, and core clock, reset and scan enter at the foot of the spine.
set symbol_pins [get_ports {sym_data[*] sym_valid sym_first}]
set label_pins [get_ports {lab_data[*] lab_valid lab_first}]
set north_pins [get_ports {ahb_* fabric_clk fabric_rst_n}]
set south_pins [get_ports {core_clk core_rst_n scan_en scan_in[*] scan_out[*]}]
set_io_pin_constraint -pin_names $symbol_pins -region [format "left:%.2f-%.2f" [row_bottom 6] [row_top 2]]
set_io_pin_constraint -pin_names $label_pins -region [format "right:%.2f-%.2f" [row_bottom 5] [row_top 3]]
set_io_pin_constraint -pin_names $north_pins -region [format "top:%.2f-%.2f" [column_left 1] [expr {$spine_middle + 20}]]
set_io_pin_constraint -pin_names $south_pins -region [format "bottom:%.2f-%.2f" [expr {$spine_middle - 40}] [expr {$spine_middle + 40}]]
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

# BMU regions, one a half band, so that every tile takes its branch metrics
# straight from the band that its south or north edge faces. Synthesis keeps
# the hierarchy only in register names, so each group takes its registers by
# name and their logic by its cone: without the logic, detailed placement
# moved it out of the fence into the channels, up to 40 um from the
# registers, and setup repair spent some 6,600 repeaters on those wires.
set bmu_area {
    u_bmu_0 {1 4 2}
    u_bmu_1 {5 8 2}
    u_bmu_2 {1 4 6}
    u_bmu_3 {5 8 6}
}
dict for {bmu place} $bmu_area {
    lassign $place first_column end_column band
    set region [odb::dbRegion_create $block $bmu]
    odb::dbBox_create $region [um [column_left $first_column]] [um [row_bottom $band]] \
        [um [column_left $end_column]] [um [row_top $band]]
    set group [odb::dbGroup_create $region $bmu]
    set registers {}
    foreach inst [$block getInsts] {
        if {[string match "$bmu.*" [$inst getName]]} {
            $group addInst $inst
            lappend registers $inst
        }
    }
    set logic [bmu_logic $registers]
    foreach inst $logic {
        if {[$inst getGroup] ne "NULL"} {
            error "BMU logic cell [$inst getName] of $bmu is already in group [[$inst getGroup] getName]"
        }
        $group addInst $inst
    }
    puts "region $bmu: [llength $registers] registers, [llength $logic] logic cells"
}

# Taps. Row pieces in the channels between tiles are shorter than the tap
# step, so the tap placer's own pieces are checked and a missing tap is added
# at the middle of its piece.
tapcell -distance $tap_distance -tapcell_master $tap_master -tap_prefix TAP_
set tap_master_db [$db findMaster $tap_master]
set taps_at [dict create]
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $tap_master_db} {
        lassign [$inst getLocation] tx ty
        dict lappend taps_at $ty $tx
    }
}
set taps_added 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set has_tap 0
    if {[dict exists $taps_at [$box yMin]]} {
        foreach tx [dict get $taps_at [$box yMin]] {
            if {$tx >= [$box xMin] && $tx < [$box xMax]} {
                set has_tap 1
                break
            }
        }
    }
    if {$has_tap} continue
    set site [[$row getSite] getWidth]
    set x [expr {[$box xMin] + (([$box xMax] - [$box xMin]) / 2 / $site) * $site}]
    set tap [odb::dbInst_create $block $tap_master_db TAP_ADDED_$taps_added]
    $tap setOrient [$row getOrient]
    $tap setLocation $x [$box yMin]
    $tap setPlacementStatus LOCKED
    incr taps_added
}
puts "taps added in short rows: $taps_added"

# Keep-outs, after the taps so that the rows stay whole. A halo round every
# macro keeps cells off its pin edge, and the spine gaps over the SRAM columns
# stay empty so that M2 and M4 can cross the spine there.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set halo [um $macro_halo]
    odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}
set gap_boxes {}
foreach gap {2 4 6} {
    foreach stack {0 1} {
        foreach side {0 1} {
            set x [expr {$spine_left + $spine_clearance + $stack * (2 * $sram_width + $spine_channel) \
                + $side * ($sram_width + $spine_channel)}]
            set gap_box [list [um $x] [um [row_bottom $gap]] [um [expr {$x + $sram_width}]] [um [row_top $gap]]]
            odb::dbBlockage_create $block {*}$gap_box
            lappend gap_boxes $gap_box
        }
    }
}

# The gaps hold no cells, so their taps go too
set taps_removed 0
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $tap_master_db} continue
    set box [$inst getBBox]
    foreach gap_box $gap_boxes {
        lassign $gap_box x0 y0 x1 y1
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
            odb::dbInst_destroy $inst
            incr taps_removed
            break
        }
    }
}
puts "taps removed from the spine gaps: $taps_removed"

# Their rows still run through the spine's logic channels, which now need a
# tap of their own in every such row
set taps_at [dict create]
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $tap_master_db} {
        lassign [$inst getLocation] tx ty
        dict lappend taps_at $ty $tx
    }
}
set channel_taps 0
foreach row [$block getRows] {
    set y [[$row getBBox] yMin]
    set in_gap 0
    foreach gap {2 4 6} {
        if {$y >= [um [row_bottom $gap]] && $y < [um [row_top $gap]]} {
            set in_gap 1
        }
    }
    if {!$in_gap} continue
    set site [[$row getSite] getWidth]
    foreach stack {0 1} {
        set middle [um [expr {$spine_left + $spine_clearance + $stack * (2 * $sram_width + $spine_channel) \
            + $sram_width + $spine_channel / 2}]]
        set x [expr {[[$row getBBox] xMin] + (($middle - [[$row getBBox] xMin]) / $site) * $site}]
        if {$x < [[$row getBBox] xMin] || $x >= [[$row getBBox] xMax]} continue
        set half [um [expr {$spine_channel / 2}]]
        set covered 0
        if {[dict exists $taps_at $y]} {
            foreach tx [dict get $taps_at $y] {
                if {abs($tx - $middle) < $half} {
                    set covered 1
                }
            }
        }
        if {$covered} continue
        set tap [odb::dbInst_create $block $tap_master_db TAP_CHANNEL_$channel_taps]
        $tap setOrient [$row getOrient]
        $tap setLocation $x $y
        $tap setPlacementStatus LOCKED
        incr channel_taps
    }
}
puts "taps added in the spine channels across the gaps: $channel_taps"

# Supply connections for every cell and macro
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

report_design_area > [file join $reports floorplan_area.rpt]
save_stage 2_floorplan
