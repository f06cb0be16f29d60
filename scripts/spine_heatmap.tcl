# Congestion picture of the placed top, from its DEF

source flow/common/setup.tcl
source $::env(LEVEL_FLOW)/settings.tcl

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(EXTRA_LEFS)] {
    read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
read_libraries
read_constraints $::env(SDC_FUNC)

# Global route
# The layers and margins are those of the spine check, so that its counts and
# the picture can be set side by side.
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
# OpenROAD's router takes one to two minutes for each extra pass against
# overflow on the top, so the passes are capped at 12. The overflow left is
# then OpenROAD's figure after 12 passes, not a converged one. Where passes
# leave overflow, it also drops the clock tree's spacing rule from one net and
# starts the passes again, which with 60 such nets would run for hours. The
# rule is taken off every net first, as on the placed design that the spine
# check routes.
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
    }
}
set congestion [file dirname $::env(IMAGE)]/spine_heatmap_congestion.rpt
file delete $congestion
global_route -allow_congestion -congestion_iterations 12 -congestion_report_file $congestion -verbose

# Overflow total
# Each marker of the report is one gcell edge over its capacity, by the number
# of tracks after "overflow:". No report at all means no edge is over.
set markers 0
set tracks 0
if {[file exists $congestion]} {
    set file [open $congestion]
    foreach line [split [read $file] \n] {
        if {[regexp {overflow:(\d+)} $line -> over]} {
            incr markers
            incr tracks $over
        }
    }
    close $file
}
puts "spine_heatmap $design: overflow $markers gcell edges, $tracks tracks"

# Spine bands
# Spine A lies between group A's east edge and the notch, spine B between
# group B's north edge and the notch. A ruler across each band shows its width.
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
        set notch_x [expr {[$box xMin] / $dbu}]
        set notch_y [expr {[$box yMin] / $dbu}]
    }
}
set group_a_east 0
set group_b_north 0
foreach inst [$block getInsts] {
    if {[regexp {^u_tile_(\d+)$} [$inst getName] -> index]} {
        set box [$inst getBBox]
        if {$index < 4} {
            set group_a_east [expr {max($group_a_east, [$box xMax] / $dbu)}]
        } else {
            set group_b_north [expr {max($group_b_north, [$box yMax] / $dbu)}]
        }
    }
}
set die_right [expr {[$die xMax] / $dbu}]
set die_top [expr {[$die yMax] / $dbu}]
puts [format "spine_heatmap %s: spine_a %.1f %.1f %.1f %.1f" $design $group_a_east $notch_y $notch_x $die_top]
puts [format "spine_heatmap %s: spine_b %.1f %.1f %.1f %.1f" $design $notch_x $group_b_north $die_right $notch_y]
set middle_a [expr {($notch_y + $die_top) / 2}]
set middle_b [expr {($notch_x + $die_right) / 2}]
set rulers [list \
    spine_a [list $group_a_east $middle_a $notch_x $middle_a] \
    spine_b [list $middle_b $group_b_north $middle_b $notch_y]]

# Heat map over the cells, with nets hidden
set width [expr {$die_right - [$die xMin] / $dbu}]
set resolution [expr {$width / $::env(IMAGE_WIDTH)}]
set view {
    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Instances/names" visible false
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    gui::set_heatmap Routing ShowLegend 1
}
foreach {name line} $rulers {
    append view "gui::add_ruler $line $name $name\n"
}
append view "save_image -resolution $resolution $::env(IMAGE)"
gui::show $view false
