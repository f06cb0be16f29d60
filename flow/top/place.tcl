# azalea_cpr placement

source flow/common/setup.tcl
source flow/top/settings.tcl

load_checkpoint 3_pdn
read_constraints $::env(SDC_FUNC)
set_routing_layers -signal $signal_layers -clock $clock_layers
set reports $build/reports

# Spine bands
# Spine A runs beside tiles 0 to 3 from their east edge to the notch, spine B
# above tiles 4 to 7 from their north edge to the notch.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set notch [lindex [$block getBlockages] 0]
set notch_x [expr {[[$notch getBBox] xMin] / double($dbu)}]
set notch_y [expr {[[$notch getBBox] yMin] / double($dbu)}]
set die_side [expr {[[$block getDieArea] xMax] / double($dbu)}]
set group_a_east 0.0
set group_b_north 0.0
foreach inst [$block getInsts] {
    if {![regexp {^u_tile_(\d+)$} [$inst getName] -> index]} {
        continue
    }
    set box [$inst getBBox]
    if {$index < 4} {
        set group_a_east [tcl::mathfunc::max $group_a_east [expr {[$box xMax] / double($dbu)}]]
    } else {
        set group_b_north [tcl::mathfunc::max $group_b_north [expr {[$box yMax] / double($dbu)}]]
    }
}

# While the cells spread, both bands and the corner of the hub where they meet
# take cells only up to spine_density percent. The center crowded the mouth of
# spine B otherwise, and its pins took the tracks that group B's costs need.
# The blockages are removed before legalization, which flags taps under them.
set spine_a_width [expr {$notch_x - $group_a_east}]
set spine_b_width [expr {$notch_y - $group_b_north}]
set spine_blockages [list \
    [create_blockage -region [list $group_a_east [expr {$notch_y - $spine_b_width}] $notch_x $die_side] \
        -max_density $spine_density] \
    [create_blockage -region [list [expr {$notch_x - $spine_a_width}] $group_b_north $die_side $notch_y] \
        -max_density $spine_density]]

# First global placement, for the chain order
global_placement -density $place_density -skip_routability

# Scan chains
source flow/top/scan_stitch.tcl
global_connect

# Timing-driven global placement
global_placement -incremental -timing_driven -density $place_density

estimate_parasitics -placement
check_constrained
report_worst_slack -max -digits 1 > $reports/place_global_wns.rpt
report_tns -digits 1 > $reports/place_global_tns.rpt
save_checkpoint 4_1_global

# Port buffers, electrical and setup repair
buffer_ports
repair_design
repair_timing -setup
global_connect

# Spare cells
# They go in after the port buffers and the repair, so that the cover
# reaches those too, and are legalized with the rest. The tiles' clock chain
# buffers, which the tree stage puts at fixed points in the channels, count
# too: one stood 25.7 um from the nearest spare.
source flow/common/spares.tcl
set later_points [concat {*}[dict values $tile_clock_chains]]

# A grade may also count a grid of points over the spine bands, where the
# later repairs buffer the long buses across cells that the cover never saw.
# Spine A runs from group A's east edge to the notch, spine B from group B's
# north edge to the notch.
if {[info exists spare_spine_step]} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
            set notch_x [expr {[$box xMin] / double($dbu)}]
            set notch_y [expr {[$box yMin] / double($dbu)}]
        }
    }
    set group_a_east 0
    set group_b_north 0
    foreach inst [$block getInsts] {
        if {![regexp {^u_tile_(\d+)$} [$inst getName] -> index]} {
            continue
        }
        set box [$inst getBBox]
        if {$index < 4} {
            set group_a_east [tcl::mathfunc::max $group_a_east [expr {[$box xMax] / double($dbu)}]]
        } else {
            set group_b_north [tcl::mathfunc::max $group_b_north [expr {[$box yMax] / double($dbu)}]]
        }
    }
    set die_x [expr {[$die xMax] / double($dbu)}]
    set die_y [expr {[$die yMax] / double($dbu)}]
    set spine_points 0
    foreach band [list [list $group_a_east $notch_y $notch_x $die_y] [list $notch_x $group_b_north $die_x $notch_y]] {
        lassign $band x1 y1 x2 y2
        for {set x [expr {$x1 + $spare_spine_step / 2.0}]} {$x < $x2} {set x [expr {$x + $spare_spine_step}]} {
            for {set y [expr {$y1 + $spare_spine_step / 2.0}]} {$y < $y2} {set y [expr {$y + $spare_spine_step}]} {
                lappend later_points [list $x $y]
                incr spine_points
            }
        }
    }
    puts "spares: $spine_points points over the spine bands count for the reach"
}
place_spare_cells [[[ord::get_db_block] findBTerm clk] getNet] $later_points
global_connect
save_checkpoint 4_2_repair

# Detailed placement
foreach blockage $spine_blockages {
    odb::dbBlockage_destroy $blockage
}
detailed_placement
check_placement -verbose
check_supplies

# Timing at the slow corner on placement estimates
estimate_parasitics -placement
check_constrained
report_worst_slack -max -digits 1 > $reports/place_wns.rpt
report_tns -digits 1 > $reports/place_tns.rpt
report_worst_slack -min -digits 1 > $reports/place_hold.rpt
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 > $reports/place_paths.rpt
report_checks -path_delay max -group_path_count 200 -format end -digits 1 > $reports/place_endpoints.rpt
report_design_area > $reports/place_area.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt

write_verilog $build/4_place.v
save_checkpoint 4_place

# Congestion
# A trial global route on the placed design counts overflow, the spine bands
# included. Its guides are not kept.
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_report_file $reports/place_congestion.rpt

# Overflow in the spine bands
# Each overflow marker of the trial route that touches a band is counted
# against it, with the tracks by which it is over.
set spines [dict create \
    spine_a [list $group_a_east $notch_y $notch_x $die_side] \
    spine_b [list $notch_x $group_b_north $die_side $notch_y]]

set markers {}
set file [open $reports/place_congestion.rpt]
foreach line [split [read $file] \n] {
    regexp {congestion:(\d+)} $line -> over
    if {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x1 y1 x2 y2]} {
        lappend markers [list $x1 $y1 $x2 $y2 $over]
    }
}
close $file

set report [open $reports/place_spine.rpt w]
puts $report "overflow_markers [llength $markers] tracks [tcl::mathop::+ 0 {*}[lmap marker $markers {lindex $marker 4}]]"
dict for {name box} $spines {
    lassign $box left bottom right top
    set count 0
    set tracks 0
    foreach marker $markers {
        lassign $marker x1 y1 x2 y2 over
        if {$x2 >= $left && $x1 <= $right && $y2 >= $bottom && $y1 <= $top} {
            incr count
            incr tracks $over
        }
    }
    puts $report "$name [format {%.1f %.1f %.1f %.1f} {*}$box] markers $count tracks $tracks"
}
close $report
