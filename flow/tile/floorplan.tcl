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

place_pins \
    -hor_layers $pin_layer_horizontal \
    -ver_layers $pin_layer_vertical \
    -corner_avoidance $pin_corner_keepout

# Scan flops
source flow/common/scan_swap.tcl

check_macros $macro_orientations
save_checkpoint 2_floorplan
