# motueka_tsd power grid: bump straps on M9 and M8, M7 and M6 across the die,
# macro grids onto the tiles' M5 straps and the SRAMs' M4 rails

source [file join [file dirname [info script]] kit.tcl]
load_stage 2_floorplan
set_top_rc

set_voltage_domain -power VDD -ground VSS

# Cell rows and the straps above them
define_pdn_grid -name core -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch_m5 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $strap_width_m6 -spacing 0.2 -pitch $strap_pitch_m6 -offset 2.0
add_pdn_stripe -grid core -layer M7 -width $strap_width_m7 -spacing 0.2 -pitch $strap_pitch_m7 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width $strap_width_m8 -spacing 1.0 -pitch $strap_pitch_m8 -offset 5.0
add_pdn_stripe -grid core -layer M9 -width $strap_width_m9 -spacing 1.0 -pitch $strap_pitch_m9 -offset 5.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Vias between M6 and M7, and between M8 and M9, need a wider cut pitch than
# the grid builder's default to meet the cut spacing rules.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Tiles: the core grid's M6 straps cross the tile's own M5 straps
define_pdn_grid -macro -name tile -cells acs_tile -halo {0.5 0.5 0.5 0.5} -grid_over_boundary
add_pdn_connect -grid tile -layers {M5 M6}

# SRAMs: M5 straps over the M4 rails, joined to the core grid's M6
define_pdn_grid -macro -name sram -cells {fakeram_256x128 fakeram7_256x32} -halo {0.5 0.5 0.5 0.5} \
    -grid_over_boundary
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch_m5 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

check_power_grid -net VDD -dont_require_terminals -error_file [file join $reports pdn_vdd.rpt]
check_power_grid -net VSS -dont_require_terminals -error_file [file join $reports pdn_vss.rpt]
save_stage 3_pdn
