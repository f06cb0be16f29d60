# azalea_cpr power grid

source flow/common/setup.tcl
source flow/top/settings.tcl

load_checkpoint 2_floorplan

proc strap {grid layer settings} {
    add_pdn_stripe -grid $grid -layer $layer \
        -width [dict get $settings width] -spacing [dict get $settings spacing] \
        -pitch [dict get $settings pitch] -offset [dict get $settings offset]
}

# M9 straps over the tiles
# The mesh's M9 straps are the tiles' only supply, by stacks down to the
# tiles' M6 straps, and with one pitch for the whole die the number of straps
# that lie wholly over a tile's M6 straps depended on where the tile stood.
# Here the pitch and offset come from the tiles' places: every tile gets the
# same number of whole straps of each rail and no cut one, with the most room
# to the ends of its M6 straps. Offsets count from the core's corner to the
# first strap's center, as pdngen takes them.
proc tile_supply_spans {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set spans {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getName] ne "cpr_tile"} {
            continue
        }
        set low {}
        set high {}
        foreach term [$master getMTerms] {
            if {[$term getSigType] ni {POWER GROUND}} {
                continue
            }
            foreach pin [$term getMPins] {
                foreach box [$pin getGeometry] {
                    if {[[$box getTechLayer] getName] ne "M6"} {
                        continue
                    }
                    set rect [$box getBox]
                    [$inst getTransform] apply $rect
                    lappend low [expr {[$rect xMin] / double($dbu)}]
                    lappend high [expr {[$rect xMax] / double($dbu)}]
                }
            }
        }
        if {![llength $low]} {
            error "pdn: [$inst getName] has no M6 supply straps"
        }
        lappend spans [list [tcl::mathfunc::max {*}$low] [tcl::mathfunc::min {*}$high]]
    }
    if {[llength $spans] != 8} {
        error "pdn: expected 8 tiles, found [llength $spans]"
    }
    return $spans
}

proc m9_pitch_and_offset {spans core_x width spacing straps range step} {
    set best {}
    set best_room -1
    lassign $range first last
    for {set pitch $first} {$pitch <= $last + 1e-9} {set pitch [expr {$pitch + $step}]} {
        for {set offset 0.0} {$offset < $pitch - 1e-9} {set offset [expr {$offset + $step}]} {
            set room 1e9
            set fits 1
            foreach rail [list 0.0 [expr {$width + $spacing}]] {
                foreach span $spans {
                    lassign $span low high
                    set whole 0
                    set center [expr {$core_x + $offset + $rail}]
                    set first_strap [expr {int(floor(($low - $width - $center) / $pitch))}]
                    for {set k $first_strap} {$center + $k * $pitch - $width / 2 < $high} {incr k} {
                        set left [expr {$center + $k * $pitch - $width / 2}]
                        set right [expr {$left + $width}]
                        if {$right <= $low} {
                            continue
                        }
                        if {$left < $low || $right > $high} {
                            set fits 0
                            break
                        }
                        incr whole
                        set room [tcl::mathfunc::min $room [expr {$left - $low}] [expr {$high - $right}]]
                    }
                    if {!$fits || $whole != $straps} {
                        set fits 0
                        break
                    }
                }
                if {!$fits} {
                    break
                }
            }
            if {$fits && $room > $best_room + 1e-9} {
                set best_room $room
                set best [list [format %.3f $pitch] [format %.3f $offset]]
            }
        }
    }
    if {![llength $best]} {
        error "pdn: no M9 pitch in $range gives every tile $straps whole straps of each rail"
    }
    puts "pdn: M9 pitch [lindex $best 0] offset [lindex $best 1], $straps straps of each rail over every tile, [format %.2f $best_room] um to spare"
    return $best
}

set core_x [expr {[[[ord::get_db_block] getCoreArea] xMin] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
lassign [m9_pitch_and_offset [tile_supply_spans] $core_x \
    [dict get $mesh_m9 width] [dict get $mesh_m9 spacing] \
    $mesh_m9_straps_per_tile $mesh_m9_pitch_range $mesh_m9_step] m9_pitch m9_offset
dict set mesh_m9 pitch $m9_pitch
dict set mesh_m9 offset $m9_offset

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
