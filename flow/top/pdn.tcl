# azalea_cpr power grid

source flow/common/setup.tcl
source flow/top/settings.tcl

load_checkpoint 2_floorplan

proc strap {grid layer settings} {
    add_pdn_stripe -grid $grid -layer $layer \
        -width [dict get $settings width] -spacing [dict get $settings spacing] \
        -pitch [dict get $settings pitch] -offset [dict get $settings offset]
}

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cells and mesh
# The cell rows reach M5 and M6 as in the tile, and the mesh on M8 and M9
# carries the supply across the whole outline. M6 and M8 run the same way, so
# the mesh joins the cell grid where M8 crosses the M5 straps. The cut pitches
# keep the via arrays within the kit's spacing rules.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
strap core M5 $strap_m5
strap core M6 $strap_m6
strap core M8 $mesh_m8
strap core M9 $mesh_m9
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The stacks from M5 up to the mesh keep to 7 rows of cuts, so that their M6
# pads stay within the 0.64 um that M6 allows across its direction.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.08 -max_rows 7
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Tiles
# Each tile brings its own M5 and M6 straps. The mesh's M9 straps cross the
# tile's M6 straps and reach them by via stacks, leaving M7 to signals.
# The macro grids take no halo, so that the core's straps and mesh run up to
# each macro's edge. With a halo the mesh strap in the gap under tiles 1 and 3
# was trimmed away, and the rows along the SRAMs' south edge read the worst
# drop on VSS.
define_pdn_grid -name tiles -macro -cells cpr_tile -voltage_domains CORE -halo 0
# The stacks keep to two columns of the wide M6 to M7 cuts, 0.34 um apart, so
# that their M7 pads stay within the 0.64 um that M7 allows across its
# direction and the cuts keep the 45 nm that V6 asks.
add_pdn_connect -grid tiles -layers {M6 M9} -cut_pitch {0.34 0.08} -max_columns 2

# SRAMs
# The SRAMs' supply pins are M4 stripes along the macro. M5 straps over each
# SRAM take them up to the M8 mesh.
define_pdn_grid -name srams -macro -cells fakeram7_64x256 -voltage_domains CORE -halo 0
strap srams M5 $sram_strap_m5
add_pdn_connect -grid srams -layers {M4 M5}
# Over the SRAMs the wider M5 straps would take three columns of cuts, which
# makes M7 pads an even multiple of M7's least width, and the deck bars that.
add_pdn_connect -grid srams -layers {M5 M8} -cut_pitch 0.08 -max_rows 7 -max_columns 2

# Rows that run on past their last strap toward a macro get a short strap at
# their ends.
pdngen -feed_rail_ends

check_supplies
save_checkpoint 3_pdn
