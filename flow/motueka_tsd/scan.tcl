# motueka_tsd scan chains, stitched by location after global placement

set scan_block [ord::get_db_block]
set scan_buffer BUFx2_ASAP7_75t_L

# Port or clock that drives a clock pin, through buffers, inverters and gates
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32} {incr depth} {
        if {$net eq "NULL"} {
            return ""
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            set ports [$net getBTerms]
            return [expr {[llength $ports] == 1 ? [[lindex $ports 0] getName] : ""}]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            return ""
        }
    }
    return ""
}

proc center {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc output_net {iterm name} {
    if {[$iterm getNet] eq "NULL"} {
        $iterm connect [odb::dbNet_create $::scan_block $name]
    }
    return [$iterm getNet]
}

# Moves an input pin off its tie. A tie left without a load goes with its net.
proc untie {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
        error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] is driven by [$net getName], not a tie"
    }
    # The shared tile ties are held against the repairs, which also bars
    # changes to them here.
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm disconnect
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        odb::dbInst_destroy [$driver getInst]
        odb::dbNet_destroy $net
    } else {
        $net setDoNotTouch $held
    }
}

# Net behind a new buffer at a scan input port, which has no load until now
proc scan_in_net {port} {
    set bterm [$::scan_block findBTerm $port]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::scan_block $port]
        $bterm connect $net
    }
    if {[llength [$net getITerms]] > 0} {
        error "$port already has loads"
    }
    set name [string map {[ _ ] {}} $port]
    set buffer [odb::dbInst_create $::scan_block [[ord::get_db] findMaster $::scan_buffer] ${name}_buffer]
    lassign [center [$bterm getBBox]] x y
    set core [$::scan_block getCoreArea]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    return [output_net [$buffer findITerm Y] ${name}_scan]
}

# Input of the port buffer that drives a scan output, moved off its tie
proc scan_out_input {port} {
    set net [[$::scan_block findBTerm $port] getNet]
    for {set depth 0} {$depth < 8} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            error "$port has no driver"
        }
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL"} {
            error "$port is driven by [[$driver getInst] getName], not a buffer"
        }
        set source [$input getNet]
        set source_driver [$source getFirstOutput]
        if {$source_driver ne "NULL" && [string match TIE* [[[$source_driver getInst] getMaster] getName]]} {
            untie $input
            return $input
        }
        set net $source
    }
    error "$port: no tie found behind its buffers"
}

# Order of a share: each flop is the nearest one left to the flop or pin
# after it, walking back from the chain's end.
proc order_toward {flops end} {
    set order {}
    set point $end
    while {[llength $flops] > 0} {
        set best 0
        set best_length [distance $point [lindex $flops 0]]
        for {set index 1} {$index < [llength $flops]} {incr index} {
            set length [distance $point [lindex $flops $index]]
            if {$length < $best_length} {
                set best $index
                set best_length $length
            }
        }
        set point [lindex $flops $best]
        set order [linsert $order 0 $point]
        set flops [lreplace $flops $best $best]
    }
    return $order
}

# Connects the scan inputs of a list of flops in turn from a net, and returns
# the net of the last flop's output
proc stitch_flops {net flops} {
    foreach flop $flops {
        set inst [lindex $flop 2]
        set input [$inst findITerm SI]
        if {[$input getNet] ne "NULL"} {
            error "[$inst getName]/SI is already connected"
        }
        $input connect $net
        set net [output_net [$inst findITerm QN] "[$inst getName]_scan_qn"]
    }
    return $net
}

# Manhattan length of a chain's hops, pin to pin
proc hop_length {flops start end} {
    set points [list $start {*}[lmap flop $flops {lrange $flop 0 1}] $end]
    set total 0
    foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
        incr total [distance $a $b]
    }
    return $total
}

# Flops by clock domain
set scan_flops [dict create core_clk {} fabric_clk {}]
foreach inst [$scan_block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set root [clock_root [$inst findITerm CLK]]
    if {![dict exists $scan_flops $root]} {
        error "scan flop [$inst getName] is clocked from '$root', not core_clk or fabric_clk"
    }
    dict lappend scan_flops $root [list {*}[center [$inst getBBox]] $inst]
}

# Tile chain lengths from the tile's own report
set tile_chain_lengths {}
set tile_report [open $::env(TOP_TILE_SCAN)]
foreach line [split [read $tile_report] \n] {
    if {[regexp {^chain ([0-9]+): ([0-9]+) flops} $line -> index length]} {
        lappend tile_chain_lengths $length
    }
}
close $tile_report
if {[llength $tile_chain_lengths] != 4} {
    error "$::env(TOP_TILE_SCAN) lists [llength $tile_chain_lengths] tile chains, not 4"
}
set tile_flops [tcl::mathop::+ {*}$tile_chain_lengths]

# Core flops shared among the tiles. Pairs are taken nearest first, so each
# tile gathers the flops around its scan input until its share is full.
set core_chains 16
set tiles {}
set tile_points {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set tile [$scan_block findInst u_tile_$chain]
    lappend tiles $tile
    lappend tile_points [center [[$tile findITerm "scan_in\[0\]"] getBBox]]
}
set core_flops [dict get $scan_flops core_clk]
set core_count [llength $core_flops]
set quota {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    lappend quota [expr {$core_count / $core_chains + ($chain < $core_count % $core_chains)}]
}
set pairs {}
for {set index 0} {$index < $core_count} {incr index} {
    set point [lrange [lindex $core_flops $index] 0 1]
    for {set chain 0} {$chain < $core_chains} {incr chain} {
        lappend pairs [list [distance $point [lindex $tile_points $chain]] $index $chain]
    }
}
set owner [lrepeat $core_count -1]
set shares [lrepeat $core_chains {}]
foreach pair [lsort -integer -index 0 $pairs] {
    lassign $pair length index chain
    if {[lindex $owner $index] >= 0 || [llength [lindex $shares $chain]] >= [lindex $quota $chain]} {
        continue
    }
    lset owner $index $chain
    lset shares $chain end+1 [lindex $core_flops $index]
}
unset pairs

# Report, one line a chain
set chain_report [open [file join $reports scan_chains.rpt] w]
puts $chain_report [format "%-5s %6s %5s %5s  %-50s %s" chain length top tiles first last]
set hop_total 0

# Core chains
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set tile [lindex $tiles $chain]
    set flops [order_toward [lindex $shares $chain] [lindex $tile_points $chain]]
    set port_point [center [[$scan_block findBTerm "scan_in\[$chain\]"] getBBox]]
    incr hop_total [hop_length $flops $port_point [lindex $tile_points $chain]]

    set net [stitch_flops [scan_in_net "scan_in\[$chain\]"] $flops]
    for {set part 0} {$part < 4} {incr part} {
        set input [$tile findITerm "scan_in\[$part\]"]
        untie $input
        $input connect $net
        set net [output_net [$tile findITerm "scan_out\[$part\]"] "[$tile getName]_scan_out_$part"]
    }
    [scan_out_input "scan_out\[$chain\]"] connect $net

    set first [expr {[llength $flops] ? [[lindex $flops 0 2] getName] : "[$tile getName]/scan_in\[0\]"}]
    puts $chain_report [format "%-5d %6d %5d %5d  %-50s %s" $chain [expr {[llength $flops] + $tile_flops}] \
        [llength $flops] $tile_flops $first "[$tile getName]/scan_out\[3\]"]
}

# Fabric chain, walked from its input port. A synchronizer's first stage may
# go metastable in functional mode, so the chain must not end on one: the
# last flop that is not such a stage moves to the end.
set sync_first_stage {*_sync.stage_1$*}
set fabric_flops [dict get $scan_flops fabric_clk]
set port_point [center [[$scan_block findBTerm "scan_in\[16\]"] getBBox]]
set flops [lreverse [order_toward $fabric_flops $port_point]]
set position [expr {[llength $flops] - 1}]
while {$position >= 0 && [string match $sync_first_stage [[lindex $flops $position 2] getName]]} {
    incr position -1
}
if {$position < 0} {
    error "every fabric_clk flop is a synchronizer's first stage"
}
set flops [linsert [lreplace $flops $position $position] end [lindex $flops $position]]
incr hop_total [hop_length $flops $port_point [center [[$scan_block findBTerm "scan_out\[16\]"] getBBox]]]
set net [stitch_flops [scan_in_net "scan_in\[16\]"] $flops]
[scan_out_input "scan_out\[16\]"] connect $net
puts $chain_report [format "%-5d %6d %5d %5d  %-50s %s" 16 [llength $flops] [llength $flops] 0 \
    [[lindex $flops 0 2] getName] [[lindex $flops end 2] getName]]

set dbu [$scan_block getDefUnits]
puts $chain_report [format "\ncore_clk flops %d in chains 0 to 15, fabric_clk flops %d in chain 16, tile flops %d" \
    $core_count [llength $fabric_flops] [expr {$core_chains * $tile_flops}]]
puts $chain_report [format "scan wire estimate %.0f um (Manhattan, pin to pin)" [expr {$hop_total / double($dbu)}]]
close $chain_report
puts "scan chains: $core_chains core chains of [lindex $quota end] to [lindex $quota 0] top flops and $tile_flops tile flops,\
    fabric chain of [llength $fabric_flops]"
