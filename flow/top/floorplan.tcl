# azalea_cpr floorplan

source flow/common/setup.tcl
source flow/top/settings.tcl

read_netlist $build/1_synth.v
read_constraints $::env(SDC_FUNC)
check_constrained

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
    expr {$value / double($::dbu)}
}

proc snap_down {value step} {
    expr {floor($value / $step + 1e-6) * $step}
}

proc snap_up {value step} {
    expr {ceil($value / $step - 1e-6) * $step}
}

# Macros
# Tiles and SRAMs are found by master and named by their RTL instances
# (u_tile_<t>, u_sram_b<bank>_c<column>).
set tiles {}
set srams {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    if {[regexp {u_tile_(\d+)$} $name -> index]} {
        dict set tiles $index $inst
    } elseif {[regexp {u_sram_b(\d)_c(\d)} $name -> bank column]} {
        dict set srams $column $bank $inst
    } else {
        error "floorplan: macro $name has no place in the plan"
    }
}
if {[dict size $tiles] != 8 || [dict size $srams] != 4} {
    error "floorplan: expected 8 tiles and 4 SRAM columns"
}

set tile_master [[dict get $tiles 0] getMaster]
set tile_width [microns [$tile_master getWidth]]
set tile_height [microns [$tile_master getHeight]]
set sram_master [[dict get $srams 0 0] getMaster]
set sram_width [microns [$sram_master getWidth]]
set sram_height [microns [$sram_master getHeight]]

# Sizes
set column_step [snap_down [expr {$tile_width + $tile_channel}] $x_step]
set row_step [snap_down [expr {$tile_height + $tile_channel}] $y_step]
set group_width [expr {$column_step + $tile_width}]
set group_height [expr {$row_step + $tile_height}]
set bank_step [snap_up [expr {$sram_width + $sram_channel}] $x_step]
set pair_width [expr {$bank_step + $sram_width}]
set pair_gap [expr {2 * $macro_halo}]

# Group B's SRAM column stands on the south strip, one pair above the other.
set column_y [snap_up $south_strip $y_step]
set column_upper_y [snap_up [expr {$column_y + $sram_height + $pair_gap}] $y_step]
set column_top [expr {$column_upper_y + $sram_height}]

# Inner corner
# The notch is exactly the north-east quarter, so the corner sits at half the
# box on both axes. Each arm must hold its tile group with its strip and spine,
# and the hub must keep center_band between group B's SRAM column and group A's
# SRAM row. The first corner on the die step that fits is taken.
set corner [snap_up [tcl::mathfunc::max \
    [expr {$south_strip + $group_height + $spine_min}] \
    [expr {$west_strip + $group_width + $spine_min}]] $die_step]
while 1 {
    set die_side [expr {2 * $corner}]
    set group_a_y [snap_down [expr {$die_side - $north_strip - $group_height}] $y_step]
    set sram_row_y [snap_down [expr {$group_a_y - $sram_gap - $sram_height}] $y_step]
    if {$sram_row_y - $column_top >= $center_band} {
        break
    }
    set corner [expr {$corner + $die_step}]
}
set notch_x $corner
set notch_y $corner

initialize_floorplan \
    -die_area [list 0 0 $die_side $die_side] \
    -core_area [list $core_margin $core_margin [expr {$die_side - $core_margin}] [expr {$die_side - $core_margin}]] \
    -site $::env(SITE)
source $::env(TRACKS_TCL)
set_routing_layers -signal $signal_layers -clock $clock_layers

# Rows are cut back from a box in microns, keeping the parts on either side.
set row_cuts 0
proc cut_rows {x1 y1 x2 y2} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMax] <= $x1 * $dbu || [$box xMin] >= $x2 * $dbu || [$box yMax] <= $y1 * $dbu || [$box yMin] >= $y2 * $dbu} {
            continue
        }
        set site [$row getSite]
        set site_width [$site getWidth]
        set name [$row getName]
        lassign [$row getOrigin] origin_x origin_y
        set orient [$row getOrient]
        set last [expr {$origin_x + [$row getSiteCount] * $site_width}]
        set west_sites [expr {(round($x1 * $dbu) - $origin_x) / $site_width}]
        set east_start [expr {$origin_x + (round($x2 * $dbu) - $origin_x + $site_width - 1) / $site_width * $site_width}]
        odb::dbRow_destroy $row
        if {$west_sites > 0} {
            odb::dbRow_create $block $name $site $origin_x $origin_y $orient HORIZONTAL $west_sites $site_width
        }
        if {$east_start < $last} {
            odb::dbRow_create $block ${name}_[incr ::row_cuts] $site $east_start $origin_y $orient HORIZONTAL \
                [expr {($last - $east_start) / $site_width}] $site_width
        }
    }
}

# Notch
# The frame synchronizer owns the north-east quarter, so it gets no rows and
# every routing layer is blocked. The row just under the notch goes too,
# since its upper rail would lie on the blocked edge.
set row_height [microns [[[lindex [$block getRows] 0] getBBox] dy]]
cut_rows $notch_x [expr {$notch_y - $row_height / 2}] $die_side $die_side
create_blockage -region [list $notch_x $notch_y $die_side $die_side]
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING"} {
        continue
    }
    odb::dbObstruction_create $block $layer \
        [expr {round($notch_x * $dbu)}] [expr {round($notch_y * $dbu)}] \
        [expr {round($die_side * $dbu)}] [expr {round($die_side * $dbu)}]
}

# Tile slots
# Group A (tiles 0 to 3) stands against the west edge under the north strip,
# group B (tiles 4 to 7) against the south edge and the east strip. What the
# south arm has to spare in width is left as a gap between group B and the
# hub. SRAM column c serves tiles 2c and 2c+1, so tiles 0 and 1 share group A's
# west column above pair 0, and tiles 4 and 5 share group B's upper row.
set group_a_x [snap_up $west_strip $x_step]
set group_b_x [snap_down [expr {$die_side - $east_strip - $group_width}] $x_step]
set group_b_y [snap_up $south_strip $y_step]
set slots [dict create \
    0 [list $group_a_x [expr {$group_a_y + $row_step}]] \
    1 [list $group_a_x $group_a_y] \
    2 [list [expr {$group_a_x + $column_step}] [expr {$group_a_y + $row_step}]] \
    3 [list [expr {$group_a_x + $column_step}] $group_a_y] \
    4 [list $group_b_x [expr {$group_b_y + $row_step}]] \
    5 [list [expr {$group_b_x + $column_step}] [expr {$group_b_y + $row_step}]] \
    6 [list $group_b_x $group_b_y] \
    7 [list [expr {$group_b_x + $column_step}] $group_b_y]]

# Tile channels
# Cells in the channels between tiles take the tracks that the tiles' own pins
# need, so the channels get no rows and carry wires only.
foreach {x y} [list $group_a_x $group_a_y $group_b_x $group_b_y] {
    cut_rows [expr {$x + $tile_width}] $y [expr {$x + $column_step}] [expr {$y + $group_height}]
    cut_rows $x [expr {$y + $tile_height}] [expr {$x + $group_width}] [expr {$y + $row_step}]
}

# The gap beside group B is kept for wires as well. The costs of tiles 4 and 6
# run up it to the center, and center cells placed there drew the costs of
# tiles 5 and 7 through the channel between group B's rows.
cut_rows $notch_x $group_b_y $group_b_x [expr {$group_b_y + $group_height}]

# SRAM pairs
# Bank 0 stands mirrored (MY) and bank 1 upright, so both pin edges face the
# channel between them that holds the bank multiplexer and the SRAM registers.
# Group A's pairs form a row from the west edge under tiles 0 to 3, group B's a
# column against the hub's east side, and the band between them is the center's.
set row_x [snap_up $core_margin $x_step]
set column_x [snap_down [expr {$corner - $sram_gap - $pair_width}] $x_step]
set pair_origins [dict create \
    0 [list $row_x $sram_row_y] \
    1 [list [snap_up [expr {$row_x + $pair_width + $pair_gap}] $x_step] $sram_row_y] \
    2 [list $column_x $column_upper_y] \
    3 [list $column_x $column_y]]
set row_east [expr {[lindex [dict get $pair_origins 1] 0] + $pair_width}]
if {$row_east > $corner - $macro_halo} {
    error "floorplan: group A's SRAM row reaches past the inner corner"
}

dict for {column origin} $pair_origins {
    lassign $origin x y
    place_macro -macro_name [[dict get $srams $column 0] getName] -location [list $x $y] -orientation MY
    place_macro -macro_name [[dict get $srams $column 1] getName] -location [list [expr {$x + $bank_step}] $y] -orientation R0
}

# Tiles
foreach index [lsort -integer [dict keys $tiles]] {
    set location [dict get $slots $index]
    set orient [dict get $tile_orientations $index]
    place_macro -macro_name [[dict get $tiles $index] getName] -location $location -orientation $orient
    puts "floorplan: u_tile_$index at [format {%.3f %.3f} {*}$location] in $orient"
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# Pins
# Lane l uses bits 8l+7:8l of the symbol buses and 2l+1:2l of fec_quadrant.
# Each tile's lanes enter on the west edge level with their row (group A) or
# with their SRAM column (group B), and leave on the south edge under their
# tile column.
proc ports_of_lanes {side lanes} {
    set names {}
    foreach lane $lanes {
        foreach bus [list ${side}_symbol_i ${side}_symbol_q] {
            for {set bit [expr {8 * $lane}]} {$bit < 8 * $lane + 8} {incr bit} {
                lappend names "$bus\[$bit\]"
            }
        }
        if {$side eq "fec"} {
            lappend names "fec_quadrant\[[expr {2 * $lane}]\]" "fec_quadrant\[[expr {2 * $lane + 1}]\]"
        }
    }
    return $names
}

set port_names [lmap bterm [$block getBTerms] {$bterm getName}]

proc ports_matching {pattern} {
    set names [lsearch -all -inline -glob $::port_names $pattern]
    if {![llength $names]} {
        error "pins: $pattern matches no port"
    }
    return [lsort -dictionary $names]
}

# Ports spread evenly over a stretch of an edge, each on a track of its layer.
# The list starts at the low end, or at the high end when the order is
# descending.
proc spread_pins {names edge low high {order ascending}} {
    set count [llength $names]
    if {$edge in {west east notch_west}} {
        set layer $::pin_layer_horizontal
    } else {
        set layer $::pin_layer_vertical
    }
    lassign $::pin_tracks track_offset track_pitch
    set step [expr {($high - $low) / double($count)}]
    if {$step < 2 * $track_pitch} {
        error "pins: $count ports do not fit between $low and $high on the $edge edge"
    }
    if {$order eq "descending"} {
        set names [lreverse $names]
    }
    set half [expr {$::pin_length / 2}]
    set i 0
    foreach name $names {
        set along [expr {$low + ($i + 0.5) * $step}]
        set along [expr {$track_offset + round(($along - $track_offset) / $track_pitch) * $track_pitch}]
        switch $edge {
            west { set location [list $half $along] }
            east { set location [list [expr {$::die_side - $half}] $along] }
            south { set location [list $along $half] }
            notch_west { set location [list [expr {$::notch_x - $half}] $along] }
            notch_south { set location [list $along [expr {$::notch_y - $half}]] }
        }
        if {$layer eq $::pin_layer_horizontal} {
            set size [list $::pin_length $::pin_width]
        } else {
            set size [list $::pin_width $::pin_length]
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size
        incr i
    }
}

proc tile_span {index axis} {
    set origin [dict get $::slots $index]
    if {$axis eq "x"} {
        set low [lindex $origin 0]
        set size $::tile_width
    } else {
        set low [lindex $origin 1]
        set size $::tile_height
    }
    list [expr {$low + $::pin_inset}] [expr {$low + $size - $::pin_inset}]
}

proc lanes_of_tiles {tile_list} {
    set lanes {}
    foreach tile $tile_list {
        for {set lane [expr {8 * $tile}]} {$lane < 8 * $tile + 8} {incr lane} {
            lappend lanes $lane
        }
    }
    return $lanes
}

# Equalizer, west edge
# Lanes 0 to 31 come in beside group A's rows, lanes 32 to 63 below the SRAM
# row, those of tiles 4 and 5 in the upper half of that stretch.
spread_pins [ports_of_lanes eq [lanes_of_tiles {0 2}]] west {*}[tile_span 0 y] descending
spread_pins [ports_of_lanes eq [lanes_of_tiles {1 3}]] west {*}[tile_span 1 y] descending
set lower_top [expr {$sram_row_y - $pin_inset}]
set lower_middle [expr {($lower_top + $south_strip) / 2}]
spread_pins [ports_of_lanes eq [lanes_of_tiles {4 5}]] west [expr {$lower_middle + $pin_inset}] $lower_top descending
spread_pins [ports_of_lanes eq [lanes_of_tiles {6 7}]] west $south_strip $lower_middle descending
spread_pins [ports_matching eq_valid] west [expr {$sram_row_y + $sram_height}] $group_a_y

# FEC, south edge
foreach {column tile_list} {0 {0 1} 1 {2 3} 2 {4 6} 3 {5 7}} {
    set first [lindex $tile_list 0]
    spread_pins [ports_of_lanes fec [lanes_of_tiles $tile_list]] south {*}[tile_span $first x]
}
set sideband_low [expr {$group_a_x + $group_width + $pin_inset}]
spread_pins [concat [ports_matching fec_valid] [ports_matching fec_slip*] [ports_matching fec_differential] \
    [ports_matching fec_pilot]] south $sideband_low [expr {$sideband_low + 8.0}]

# Frame synchronizer and clock, notch edges beside the inner corner
spread_pins [ports_matching fs_*] notch_south [expr {$notch_x + $pin_inset}] [expr {$notch_x + $pin_inset + 8.0}]
spread_pins [ports_matching clk] notch_west [expr {$notch_y + $pin_inset}] [expr {$notch_y + $pin_inset + 1.0}]

# APB, scan and reset, east edge of the southern arm
set east_ports [concat [ports_matching apb_*] [ports_matching scan_*] [ports_matching rst_n]]
spread_pins $east_ports east [expr {$south_strip + $pin_inset}] [expr {$notch_y - $pin_inset}] descending

set unplaced [lmap bterm [$block getBTerms] {
    expr {[$bterm getFirstPinPlacementStatus] eq "NONE" ? [$bterm getName] : [continue]}
}]
if {[llength $unplaced]} {
    error "pins: [llength $unplaced] ports have no place, such as [lindex $unplaced 0]"
}

# Taps
tapcell \
    -distance $tap_distance \
    -tapcell_master $::env(TAP_CELL) \
    -endcap_master $::env(TAP_CELL) \
    -halo_width_x $macro_halo \
    -halo_width_y $macro_halo

# Scan flops
source flow/common/scan_swap.tcl

# Report
check_macros $macro_orientations
file mkdir $build/reports
set report [open $build/reports/floorplan.rpt w]
puts $report "die_um [format %.3f $die_side]"
puts $report "inner_corner_um [format %.3f $notch_x] [format %.3f $notch_y]"
puts $report "tile_um [format %.3f $tile_width] [format %.3f $tile_height]"
puts $report "spine_a_um [format %.3f [expr {$notch_x - $group_a_x - $group_width}]]"
puts $report "spine_b_um [format %.3f [expr {$notch_y - $group_b_y - $group_height}]]"
puts $report "sram_pair_um [format %.3f $pair_width] [format %.3f $sram_height]"
puts $report "sram_row_um [format %.3f $row_x] [format %.3f $sram_row_y] [format %.3f $row_east]"
puts $report "sram_column_um [format %.3f $column_x] [format %.3f $column_y] [format %.3f $column_top]"
puts $report "center_band_um [format %.3f [expr {$sram_row_y - $column_top}]]"
puts $report "group_b_gap_um [format %.3f [expr {$group_b_x - $notch_x}]]"
puts $report "tile_channel_um [format %.3f [expr {$column_step - $tile_width}]] [format %.3f [expr {$row_step - $tile_height}]]"
foreach index [lsort -integer [dict keys $tiles]] {
    set inst [dict get $tiles $index]
    puts $report "u_tile_$index [$inst getOrient] [format {%.3f %.3f} {*}[dict get $slots $index]]"
}
close $report

save_checkpoint 2_floorplan
