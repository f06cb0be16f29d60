# cpr_tile power grid

source flow/common/setup.tcl
source flow/tile/settings.tcl

load_checkpoint 2_floorplan

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Grid
# The M6 straps are the tile's supply pins. The top reaches them from M7 above,
# since only M7 crosses a tile.
define_pdn_grid -name core -voltage_domains CORE -pins M6

add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins

dict with strap_m5 {
    add_pdn_stripe -grid core -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset
}
dict with strap_m6 {
    add_pdn_stripe -grid core -layer M6 -width $width -spacing $spacing -pitch $pitch -offset $offset
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# The default V5 arrays keep their cuts 34 nm apart, inside the deck's 33 nm, so
# only the top's V6 and V8 arrays need a cut pitch of their own.
add_pdn_connect -grid core -layers {M5 M6}

pdngen

check_supplies
save_checkpoint 3_pdn
