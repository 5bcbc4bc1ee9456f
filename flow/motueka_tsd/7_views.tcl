# motueka_tsd hand-off views from the final database, one corner a session:
# parasitics, and at the slow corner the netlist and the constraints

source [file join [file dirname [info script]] kit.tcl]
load_stage 6_final
set corner [string tolower $::env(VIEW_CORNER)]
set mode $::env(VIEW_MODE)
set views [file join $top_dir views]
file mkdir $views

# Constraints as read with the tree built. Port delays then count from the
# mean clock arrival at the port registers through a reference pin, so the
# written file holds at every corner. Scan shift takes a session of its own,
# which writes its constraints and nothing else.
set ::clock_tree_built 1
read_sdc [expr {$mode eq "shift" ? $::env(TOP_SHIFT_SDC) : $::env(TOP_SDC)}]
set_propagated_clock [all_clocks]
if {$corner eq "ss"} {
    write_sdc -no_timestamp [file join $views motueka_tsd_$mode.sdc]
}
if {$mode eq "shift"} {
    exit
}
set_top_rc

# Parasitics. The kit has one set of extraction rules, so the corners differ
# only in their cells.
extract_parasitics -ext_model_file $::env(KIT_RCX_RULES)
set spef [file join $views motueka_tsd_$corner.spef]
write_spef $spef

# Timing at this corner on the extracted parasitics, scan enable held low
read_spef $spef
report_top_stage final_$corner

if {$corner eq "ss"} {
    write_verilog -remove_cells $physical_only_cells [file join $views motueka_tsd.v]
}
