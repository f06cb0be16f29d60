# cpr_tile floorplan

source flow/common/setup.tcl
source flow/tile/settings.tcl

read_netlist $build/1_synth.v
read_constraints $::env(SDC_FUNC)
check_constrained

# Die
set block [ord::get_db_block]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1e6}]
}
lassign $die_size die_width die_height

initialize_floorplan \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]] \
    -site $::env(SITE)
source $::env(TRACKS_TCL)

set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / 1e6}]
file mkdir $build/reports
set report [open $build/reports/floorplan.rpt w]
puts $report "synthesized_area_um2 [format %.1f $cell_area]"
puts $report "die_um [format %.3f $die_width] [format %.3f $die_height]"
puts $report "core_area_um2 [format %.1f $core_area]"
puts $report "start_utilization [format %.4f [expr {$cell_area / $core_area}]]"
close $report

# Routing layers
set_routing_layers -signal $signal_layers -clock $clock_layers

# Taps
tapcell \
    -distance $tap_distance \
    -tapcell_master $::env(TAP_CELL) \
    -endcap_master $::env(TAP_CELL)

# Pins
source flow/common/ports.tcl

set placed {}
foreach region $pin_regions {
    lassign $region edge begin end patterns
    set length [expr {$edge in {left right} ? $die_height : $die_width}]
    set names {}
    foreach pattern $patterns {
        set found [ports_matching $pattern]
        if {![llength $found]} {
            error "pins: $pattern matches no port"
        }
        lappend names {*}$found
    }
    set stretch [format %.3f-%.3f [expr {$begin * $length}] [expr {$end * $length}]]
    set_io_pin_constraint -pin_names $names -region $edge:$stretch
    lappend placed {*}$names
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $placed} {
        error "pins: [$bterm getName] is in no pin region"
    }
}

# A speed grade's tile keeps release 1.2's pins, so that it drops into the
# same top. The pin placer would place them by this netlist's own wiring, so
# each pin is placed from the table that pin_places names instead.
if {[info exists pin_places]} {
    set table [open $pin_places]
    set placed_pins 0
    foreach line [split [read $table] "\n"] {
        lassign $line kind name direction use layer x1 y1 x2 y2
        if {$kind ne "pin" || $use ne "SIGNAL"} {
            continue
        }
        place_pin -pin_name $name -layer $layer \
            -location [list [format %.3f [expr {($x1 + $x2) / 2}]] [format %.3f [expr {($y1 + $y2) / 2}]]] \
            -pin_size [list [format %.3f [expr {$x2 - $x1}]] [format %.3f [expr {$y2 - $y1}]]]
        incr placed_pins
    }
    close $table
    if {$placed_pins != [llength $placed]} {
        error "pins: $pin_places places $placed_pins pins, the design has [llength $placed]"
    }
} else {
    place_pins \
        -hor_layers $pin_layer_horizontal \
        -ver_layers $pin_layer_vertical \
        -corner_avoidance $pin_corner_keepout
}

# Scan flops
source flow/common/scan_swap.tcl

check_macros $macro_orientations
save_checkpoint 2_floorplan
