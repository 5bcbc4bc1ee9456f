# ACS tile floorplan: scan flops, outline, rows, tracks, pins and taps

source [file join [file dirname [info script]] kit.tcl]

read_verilog [file join $tile_dir 1_synth.v]
link_design acs_tile
read_sdc $::env(TILE_SDC)

set db [ord::get_db]
set block [ord::get_db_block]

# Scan flops. SDFH has no reset pin and an inverted output like the mapped
# DFFHQN, so each flop keeps its name and nets and gains SE on scan_en. SI is
# left open here and stitched by location after global placement.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(DFFHQNx[0-9])_ASAP7_75t_(L|R|SL)$} $master -> base vt]} {
        continue
    }
    set scan_master [$db findMaster "[dict get $scan_swap $base]_ASAP7_75t_$vt"]
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$flop findITerm $pin] connect $net
        }
    }
    [$flop findITerm SE] connect $scan_enable
    incr swapped
}
set unswapped [llength [lsearch -all -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^DFF}]]
puts "scan flops: $swapped swapped, $unswapped plain flops left"
if {$unswapped > 0} {
    error "flops without a scan twin remain"
}

# Port buffers, so that every switching port sees one cell
buffer_ports -buffer_cell $port_buffer

# Path metric outputs drive the top's M6 and M7 wires straight from the pin
# grid, up to about 330 um to the next tile, so their port buffers are made
# stronger and kept so. Sized for the 10 fF of the output budget alone, repair
# would take them back down to BUFx3.
set strong_master [$db findMaster $pm_output_buffer]
set strong 0
foreach bterm [$block getBTerms] {
    if {![string match pm_*_out* [$bterm getName]]} {
        continue
    }
    set driver [[[$bterm getNet] getFirstOutput] getInst]
    $driver swapMaster $strong_master
    $driver setDoNotTouch 1
    incr strong
}
puts "path metric output buffers: $strong of $pm_output_buffer"

# Outline. The core height is fixed by the memory rows; its width gives the
# target utilization with the cells and taps that the tile will hold.
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
}
set dbu [$block getDefUnits]
set cell_area [expr {$cell_area / ($dbu * $dbu)}]
set rows [expr {int(($tile_height - $core_margin_bottom - $core_margin_top) / $row_height)}]
set core_height [expr {$rows * $row_height}]
set tap_master_db [$db findMaster $tap_master]
set tap_area [expr {[$tap_master_db getWidth] * [$tap_master_db getHeight] / double($dbu * $dbu)}]
set core_width [expr {$cell_area / $core_utilization / $core_height}]
set taps_per_row [expr {2 + int(ceil($core_width / $tap_distance))}]
set core_width [expr {($cell_area + $rows * $taps_per_row * $tap_area) / $core_utilization / $core_height}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set tile_width [expr {$core_width + 2 * $core_margin_x}]
set tile_width [expr {ceil($tile_width / 0.048) * 0.048}]

# A grade may hold the outline of another, so that one top floorplan serves
# both
if {$tile_outline_width ne ""} {
    set tile_width $tile_outline_width
    set core_width [expr {$tile_width - 2 * $core_margin_x}]
}
puts [format "outline: %.3f x %.3f um, core %.3f x %.3f um, cells %.1f um2" \
    $tile_width $tile_height $core_width $core_height $cell_area]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $tile_width $tile_height] \
    -core_area [list $core_margin_x $core_margin_bottom \
        [expr {$tile_width - $core_margin_x}] [expr {$core_margin_bottom + $core_height}]]
source $::env(KIT_TRACKS)

# Edge pins, from the pin map. Each edge's group is centred on the edge, with
# the stated number of tracks between neighbours.
set pin_depth 0.2
set pin_report [open [file join $reports pins.rpt] w]
foreach entry $pin_map {
    lassign $entry edge layer_name tracks ports
    set layer [[$db getTech] findLayer $layer_name]
    set width [expr {[$layer getWidth] / double($dbu)}]
    set grid [$block findTrackGrid $layer]
    set track_list [expr {$edge in {west east} ? [$grid getGridY] : [$grid getGridX]}]
    set needed [expr {([llength $ports] - 1) * $tracks + 1}]
    set spare [expr {[llength $track_list] - $needed}]
    if {$spare < 4} {
        error "pins on the $edge edge need $needed tracks of [llength $track_list]"
    }
    set first [expr {$spare / 2}]
    set index 0
    foreach port $ports {
        set along [expr {[lindex $track_list [expr {$first + $index * $tracks}]] / double($dbu)}]
        switch $edge {
            west  { set location [list [expr {$pin_depth / 2}] $along]; set size [list $pin_depth $width] }
            east  { set location [list [expr {$tile_width - $pin_depth / 2}] $along]; set size [list $pin_depth $width] }
            south { set location [list $along [expr {$pin_depth / 2}]]; set size [list $width $pin_depth] }
            north { set location [list $along [expr {$tile_height - $pin_depth / 2}]]; set size [list $width $pin_depth] }
        }
        place_pin -pin_name $port -layer $layer_name -location $location -pin_size $size -placed_status
        if {$index == 0} {
            set start $along
        }
        incr index
    }
    puts $pin_report [format "%-5s %s %4d pins, %d tracks apart, %.3f to %.3f um: %s .. %s" \
        $edge $layer_name [llength $ports] $tracks $start $along [lindex $ports 0] [lindex $ports end]]
}

# Path metric pins on the M5 grid, on the tile's own M5 tracks clear of its
# supply straps. Mirrored copies keep them on the top's tracks, since the tile
# width is a whole number of M5 pitches.
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set grid [$block findTrackGrid [[$db getTech] findLayer $grid_layer]]
set strap_first [expr {$core_left + $strap_offset}]
set strap_pair [expr {2 * $strap_width + $strap_spacing}]
set columns {}
foreach track [$grid getGridX] {
    set x [expr {$track / double($dbu)}]
    if {$x < $core_left + $grid_strap_clearance || $x > $core_right - $grid_strap_clearance} {
        continue
    }
    set phase [expr {fmod($x - $strap_first + $strap_width / 2 + $grid_strap_clearance, $strap_pitch)}]
    if {$phase < 0} {
        set phase [expr {$phase + $strap_pitch}]
    }
    if {$phase < $strap_pair + 2 * $grid_strap_clearance} {
        continue
    }
    lappend columns $x
}
set row_count [expr {$lanes * [llength $grid_rows]}]
set row_step [expr {($core_top - $core_bottom - 2 * $grid_margin_y - $grid_pin_length) / ($row_count - 1)}]
set pin_step [expr {[llength $columns] / double(2 * $grid_row_bits)}]
if {$row_step < $grid_pin_length / 2 || $pin_step < 4} {
    error "path metric grid: rows $row_step um apart, pins $pin_step tracks apart"
}
set grid_width [[[$db getTech] findLayer $grid_layer] getWidth]
set grid_width [expr {$grid_width / double($dbu)}]
for {set lane 0} {$lane < $lanes} {incr lane} {
    set row 0
    foreach grid_row $grid_rows {
        lassign $grid_row first second start_bit
        set ports [interleave $first $second $grid_row_bits [expr {$lane * $metric_bits + $start_bit}]]
        set row_index [expr {$lane * [llength $grid_rows] + $row}]
        set y [expr {$core_bottom + $grid_margin_y + $row_index * $row_step + $grid_pin_length / 2}]
        set y [expr {round($y * $dbu) / double($dbu)}]
        set stagger [expr {($row + [llength $grid_rows] * ($lane % 4) + 0.5) / (4.0 * [llength $grid_rows])}]
        set index 0
        foreach port $ports {
            set x [lindex $columns [expr {int(($index + $stagger) * $pin_step)}]]
            place_pin -pin_name $port -layer $grid_layer -location [list $x $y] \
                -pin_size [list $grid_width $grid_pin_length] -placed_status
            if {$index == 0} {
                set start $x
            }
            incr index
        }
        puts $pin_report [format "grid  %s lane %2d row %d: %2d pins, %.3f to %.3f um at y %.3f um: %s .. %s" \
            $grid_layer $lane $row [llength $ports] $start $x $y [lindex $ports 0] [lindex $ports end]]
        incr row
    }
}
close $pin_report
set unplaced {}
foreach bterm [$block getBTerms] {
    if {[llength [$bterm getBPins]] == 0} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced] > 0} {
    error "ports missing from the pin map: [lrange $unplaced 0 9]"
}

# Taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master

# Utilization
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set placed_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set placed_area [expr {$placed_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set report [open [file join $reports floorplan.rpt] w]
puts $report [format "outline_um %.3f %.3f" $tile_width $tile_height]
puts $report [format "core_um2 %.1f" $core_area]
puts $report [format "cell_area_um2 %.1f" $placed_area]
puts $report [format "utilization %.3f" [expr {$placed_area / $core_area}]]
puts $report "instances [llength [$block getInsts]]"
puts $report "scan_flops $swapped"
close $report

save_stage 2_floorplan
