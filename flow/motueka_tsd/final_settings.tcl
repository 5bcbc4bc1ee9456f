# motueka_tsd settings of the final and views stages. They stand apart from
# settings.tcl, whose content stamp would otherwise rerun the top from its
# floorplan.

# Fill after detailed routing takes plain filler cells only, because decap
# cells placed among routed wires can break their spacing
set fill_cells {}
foreach vt {L R SL} {
    foreach base {FILLER FILLERxp5} {
        lappend fill_cells ${base}_ASAP7_75t_$vt
    }
}

# Cells without logic, left out of the netlists
set physical_only_cells {}
foreach vt {L R SL} {
    foreach base {TAPCELL DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend physical_only_cells ${base}_ASAP7_75t_$vt
    }
}
