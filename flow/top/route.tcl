# azalea_cpr routing

source flow/common/setup.tcl
source flow/common/stages.tcl
source flow/top/settings.tcl
source flow/top/checks.tcl

load_corners 5_cts $repair_corners
read_built_constraints $::env(SDC_FUNC)
set_routing_layers -signal $signal_layers -clock $clock_layers
source_hook route
set reports $build/reports
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Global route
# Overflow is allowed here only so that the spine report below can say where
# it lies. Any overflow left after the repair stops the stage once the global
# checkpoint is written.
foreach {layer adjustment} $global_route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_report_file $reports/route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners route_global $repair_corners
report_groups route_global $repair_corners

# Repair on global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_hold $hold_margin
detailed_placement
set congestion $reports/route_congestion_repair.rpt
file delete $congestion
global_route -end_incremental -congestion_report_file $congestion
check_placement -verbose

# Overflow in the spine bands and elsewhere
# Spine A runs from group A's east edge to the notch, spine B from group B's
# north edge to the notch. Each overflow marker is one gcell edge over its
# capacity, with the tracks by which it is over.
set notch {}
set die [$block getDieArea]
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
        set notch [list [$box xMin] [$box yMin]]
    }
}
lassign $notch notch_x notch_y
set group_a_east 0
set group_b_north 0
foreach inst [$block getInsts] {
    if {![regexp {^u_tile_(\d+)$} [$inst getName] -> index]} {
        continue
    }
    if {$index < 4} {
        set group_a_east [tcl::mathfunc::max $group_a_east [[$inst getBBox] xMax]]
    } else {
        set group_b_north [tcl::mathfunc::max $group_b_north [[$inst getBBox] yMax]]
    }
}
set bands [dict create \
    spine_a [list $group_a_east $notch_y $notch_x [$die yMax]] \
    spine_b [list $notch_x $group_b_north [$die xMax] $notch_y]]

set markers {}
if {[file exists $congestion]} {
    set file [open $congestion]
    foreach line [split [read $file] \n] {
        regexp {congestion:(\d+)} $line -> over
        if {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x1 y1 x2 y2]} {
            lappend markers [list {*}[lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}] $over]
        }
    }
    close $file
}

set lines {}
set inside {}
dict for {name box} $bands {
    lassign $box left bottom right top
    set count 0
    set tracks 0
    foreach marker $markers {
        lassign $marker x1 y1 x2 y2 over
        if {$x1 < $right && $x2 > $left && $y1 < $top && $y2 > $bottom} {
            incr count
            incr tracks $over
            lappend inside $marker
        }
    }
    lappend lines "$name [join [lmap value $box {format %.1f [expr {$value / double($dbu)}]}]] markers $count tracks $tracks"
}
set elsewhere [lmap marker $markers {expr {$marker in $inside ? [continue] : $marker}}]
lappend lines "elsewhere markers [llength $elsewhere] tracks [tcl::mathop::+ 0 {*}[lmap marker $elsewhere {lindex $marker 4}]]"
lappend lines "total markers [llength $markers] tracks [tcl::mathop::+ 0 {*}[lmap marker $markers {lindex $marker 4}]]"
set report [open $reports/route_spine.rpt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]

# Congestion map
# Capacity and usage of every gcell on each signal layer, as the router left
# them, for the congestion picture. The router counts blocked tracks as used,
# so the notch and the layers under a macro's obstructions read as full.
set tech [ord::get_db_tech]
lassign [split $signal_layers -] bottom_layer top_layer
set bottom_level [[$tech findLayer $bottom_layer] getRoutingLevel]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set map_layers {}
foreach layer [$tech getLayers] {
    set level [$layer getRoutingLevel]
    if {$level >= $bottom_level && $level <= $top_level} {
        lappend map_layers $layer
    }
}
set gcell_grid [$block getGCellGrid]
set grid_x [$gcell_grid getGridX]
set grid_y [$gcell_grid getGridY]
lappend grid_x [$die xMax]
lappend grid_y [$die yMax]

set map [open $reports/route_congestion.csv w]
puts $map [join [concat x1 y1 x2 y2 {*}[lmap layer $map_layers {
    list [$layer getName]_capacity [$layer getName]_usage
}]] ,]
set worst 0.0
set gcells_over 0
for {set column 0} {$column < [llength $grid_x] - 1} {incr column} {
    for {set row 0} {$row < [llength $grid_y] - 1} {incr row} {
        set box [list [lindex $grid_x $column] [lindex $grid_y $row] [lindex $grid_x $column+1] [lindex $grid_y $row+1]]
        set fields [lmap value $box {format %.3f [expr {$value / double($dbu)}]}]
        set over 0
        foreach layer $map_layers {
            set capacity [expr {int([$gcell_grid getCapacity $layer $column $row])}]
            set usage [expr {int([$gcell_grid getUsage $layer $column $row])}]
            lappend fields $capacity $usage
            if {$usage > $capacity} {
                set over 1
            }
            if {$capacity > 0} {
                set worst [expr {max($worst, double($usage) / $capacity)}]
            }
        }
        incr gcells_over $over
        puts $map [join $fields ,]
    }
}
close $map
puts [format "route: congestion map of %d x %d gcells on %s, usage at most %.1f%% of capacity, %d gcells over" \
    [expr {[llength $grid_x] - 1}] [expr {[llength $grid_y] - 1}] $signal_layers [expr {100 * $worst}] $gcells_over]

estimate_parasitics -global_routing
report_corners route_repair $repair_corners
report_groups route_repair $repair_corners
save_checkpoint 6_1_global
if {[llength $markers]} {
    error "route: global route overflows on [llength $markers] gcell edges"
}

# Fill
# Every row is filled ahead of detailed routing, so the router sees the decaps'
# M1 shapes and the fill can't break spacing to wires already drawn.
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies

# Notch edges
# The clk and fs_ pins end exactly on the notch's edges, where its routing
# obstruction begins, and the router counts that as a short and an end-of-line
# fault. On each pin layer the obstruction steps back from the edge that holds
# pins by notch_clearance, a strip too narrow to carry a wire along the edge.
set clearance [expr {round($notch_clearance * $dbu)}]
set pin_edges {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {abs([$box xMax] - $notch_x) <= 1 && [$box yMin] >= $notch_y} {
                dict set pin_edges $layer west 1
            }
            if {abs([$box yMax] - $notch_y) <= 1 && [$box xMin] >= $notch_x} {
                dict set pin_edges $layer south 1
            }
        }
    }
}
set notch_obstructions {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer [$box getTechLayer]
    if {[$box xMin] == $notch_x && [$box yMin] == $notch_y && [dict exists $pin_edges [$layer getName]]} {
        lappend notch_obstructions $obstruction
    }
}
foreach obstruction $notch_obstructions {
    set box [$obstruction getBBox]
    set layer [$box getTechLayer]
    set edges [dict get $pin_edges [$layer getName]]
    set x1 [expr {[dict exists $edges west] ? $notch_x + $clearance : $notch_x}]
    set y1 [expr {[dict exists $edges south] ? $notch_y + $clearance : $notch_y}]
    set x2 [$box xMax]
    set y2 [$box yMax]
    odb::dbObstruction_destroy $obstruction
    odb::dbObstruction_create $block $layer $x1 $y1 $x2 $y2
    puts "route: notch obstruction on [$layer getName] starts at [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]"
}

# Detailed route
# Over the tiles only M7 is free, since their views block M1 to M6.
detailed_route \
    -output_drc $reports/route_drc.rpt \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer

# Antennas
# The ASAP7 LEF states no antenna rules and the kit has no diode, so there is
# nothing to repair. The check stays so that a rule set with them stops here.
set antenna_nets [check_antennas -report_file $reports/route_antenna.rpt]
if {$antenna_nets} {
    error "antenna: $antenna_nets nets break the rules"
}

save_checkpoint 6_route
