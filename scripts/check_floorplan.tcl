# Holds a placed level and its flow settings to the floorplan and scan targets

set build $::env(LEVEL_BUILD)
set layout [expr {[info exists ::env(CHECK_LAYOUT)] ? $::env(CHECK_LAYOUT) : "$build/4_place.odb"}]
source $::env(LEVEL_FLOW)/settings.tcl
source flow/common/ports.tcl
read_db $layout

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failed 0

proc result {name ok text} {
    puts "check_floorplan [expr {$ok ? "PASS" : "FAIL"}] $name: $text"
    if {!$ok} {
        incr ::failed
    }
}

proc microns {value} {
    format %.3f [expr {$value / double($::dbu)}]
}

# Boxes are lists {x1 y1 x2 y2} in database units.
proc box_of {object} {
    list [$object xMin] [$object yMin] [$object xMax] [$object yMax]
}

proc overlap {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}
}

proc covers {outer inner} {
    lassign $outer ox1 oy1 ox2 oy2
    lassign $inner ix1 iy1 ix2 iy2
    expr {$ox1 <= $ix1 && $oy1 <= $iy1 && $ox2 >= $ix2 && $oy2 >= $iy2}
}

# The L-shaped top has a notch in the north-east quarter of its die, and the
# notch edges count as edges for pins.
set notched [info exists spine_min]
if {$notched} {
    set corner_x [expr {([$die xMin] + [$die xMax]) / 2}]
    set corner_y [expr {([$die yMin] + [$die yMax]) / 2}]
    set notch [list $corner_x $corner_y [$die xMax] [$die yMax]]
}

# Utilization
# The start is the synthesized area over the core, as the floorplan stage found it.
if {[info exists core_utilization]} {
    set report [open $build/reports/floorplan.rpt]
    set start [lindex [regexp -inline -line {^start_utilization (\S+)} [read $report]] 1]
    close $report
    result start_utilization [expr {abs($start - $core_utilization) <= 0.01}] \
        "synthesized area fills [format %.1f [expr {100 * $start}]]% of the core, target [format %.1f [expr {100 * $core_utilization}]]%"

    set cell_area 0.0
    set spare_area 0.0
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        set cell_area [expr {$cell_area + double([$box dx]) * [$box dy]}]
        if {[string match spare_* [$inst getName]]} {
            set spare_area [expr {$spare_area + double([$box dx]) * [$box dy]}]
        }
    }
    set core_area [expr {[$core dx] * double([$core dy])}]
    set placed [expr {$cell_area / $core_area}]
    result placed_utilization [expr {$placed <= $max_utilization}] \
        "cells, taps and macros fill [format %.1f [expr {100 * $placed}]]% of the core, at most [format %.1f [expr {100 * $max_utilization}]]%,\
         spare cells [format %.2f [expr {100 * $spare_area / $core_area}]]% of it"

    set aspect [expr {double([$core dx]) / [$core dy]}]
    result aspect [expr {abs($aspect - 1.0) <= $max_aspect_error}] "core width over height [format %.3f $aspect]"
}

# Keep-outs
set outside 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && ![covers [box_of $core] [box_of [$inst getBBox]]]} {
        incr outside
    }
}
result core_margin [expr {$outside == 0}] "$outside cells outside the core"

set corners [list [list [$die xMin] [$die yMin]] [list [$die xMax] [$die yMin]] \
    [list [$die xMin] [$die yMax]] [list [$die xMax] [$die yMax]]]
if {$notched} {
    lappend corners [list $corner_x $corner_y]
}
set corner_pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach pin [$bterm getBPins] {
        set box [$pin getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        foreach point $corners {
            lassign $point px py
            if {abs($x - $px) < $pin_corner_keepout * $dbu && abs($y - $py) < $pin_corner_keepout * $dbu} {
                lappend corner_pins [$bterm getName]
            }
        }
    }
}
result pin_corners [expr {![llength $corner_pins]}] \
    "[llength $corner_pins] pins within $pin_corner_keepout um of a corner [lrange $corner_pins 0 4]"

# Notch
# Nothing of the block may lie in the notch: no row, cell, supply or signal
# wire. A placement blockage and an obstruction on every routing layer must
# cover it whole.
if {$notched} {
    set grid_ok [expr {$corner_x % round($die_step * $dbu) == 0 && $corner_y % round($die_step * $dbu) == 0}]
    result notch_corner [expr {$grid_ok && $corner_x > [$die xMin] && $corner_y > [$die yMin]}] \
        "inner corner at [microns $corner_x] [microns $corner_y], half of the die, on the $die_step um step"

    set rows [llength [lmap row [$block getRows] {
        expr {[overlap [box_of [$row getBBox]] $notch] ? 1 : [continue]}
    }]]
    result notch_rows [expr {$rows == 0}] "$rows rows reach into the notch"

    set cells [lmap inst [$block getInsts] {
        expr {[overlap [box_of [$inst getBBox]] $notch] ? [$inst getName] : [continue]}
    }]
    result notch_cells [expr {![llength $cells]}] "[llength $cells] cells or macros in the notch [lrange $cells 0 4]"

    set supply {}
    set signal {}
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[overlap [box_of $box] $notch]} {
                    lappend supply [$net getName]
                }
            }
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[overlap [box_of $shape] $notch]} {
                lappend signal [$net getName]
                break
            }
        }
    }
    result notch_grid [expr {![llength $supply]}] "[llength $supply] supply shapes in the notch [lsort -unique $supply]"
    result notch_wires [expr {![llength $signal]}] "[llength $signal] signal nets with wires in the notch [lrange $signal 0 4]"

    set placement_blocked 0
    foreach blockage [$block getBlockages] {
        if {[covers [box_of [$blockage getBBox]] $notch]} {
            set placement_blocked 1
        }
    }
    set open_layers {}
    foreach layer [$tech getLayers] {
        if {[$layer getType] ne "ROUTING"} {
            continue
        }
        set blocked 0
        foreach obstruction [$block getObstructions] {
            set box [$obstruction getBBox]
            if {[$box getTechLayer] eq $layer && [covers [box_of $box] $notch]} {
                set blocked 1
            }
        }
        if {!$blocked} {
            lappend open_layers [$layer getName]
        }
    }
    result notch_blockages [expr {$placement_blocked && ![llength $open_layers]}] \
        "placement blockage [expr {$placement_blocked ? "present" : "missing"}], routing layers left open: [llength $open_layers] $open_layers"
}

# Pin sides
# Each region gives an edge and a stretch of it as shares of its length, from
# the left or the bottom. On the notch edges the share counts from the inner
# corner, and "notch" takes either of the two.
proc edge_of {box} {
    set die $::die
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set gaps [list \
        left [expr {$x - [$die xMin]}] right [expr {[$die xMax] - $x}] \
        bottom [expr {$y - [$die yMin]}] top [expr {[$die yMax] - $y}]]
    if {$::notched} {
        if {$y >= $::corner_y} {
            lappend gaps notch_west [expr {abs($x - $::corner_x)}]
        }
        if {$x >= $::corner_x} {
            lappend gaps notch_south [expr {abs($y - $::corner_y)}]
        }
    }
    set best {}
    foreach {edge gap} $gaps {
        if {$best eq {} || $gap < [lindex $best 1]} {
            set best [list $edge $gap]
        }
    }
    set edge [lindex $best 0]
    switch $edge {
        left - right { set along [expr {($y - [$die yMin]) / [$die dy]}] }
        bottom - top { set along [expr {($x - [$die xMin]) / [$die dx]}] }
        notch_west { set along [expr {($y - $::corner_y) / ([$die yMax] - $::corner_y)}] }
        notch_south { set along [expr {($x - $::corner_x) / ([$die xMax] - $::corner_x)}] }
    }
    list $edge $along
}

set misplaced {}
set placed_ports {}
foreach region $pin_regions {
    lassign $region edge begin end patterns
    foreach pattern $patterns {
        foreach name [ports_matching $pattern] {
            lappend placed_ports $name
            set bterm [$block findBTerm $name]
            lassign [edge_of [[lindex [$bterm getBPins] 0] getBBox]] found along
            set edge_ok [expr {$found eq $edge || ($edge eq "notch" && [string match notch_* $found])}]
            if {!$edge_ok || $along < $begin - 0.01 || $along > $end + 0.01} {
                lappend misplaced $name
            }
        }
    }
}
set unlisted [lmap bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND} || $name in $placed_ports} continue
    set name
}]
result pin_sides [expr {![llength $misplaced]}] \
    "[llength $misplaced] ports off their stretch [lrange $misplaced 0 4]"
result pin_regions [expr {![llength $unlisted]}] \
    "[llength $unlisted] signal ports in no region [lrange $unlisted 0 4]"

# Macros
set macros 0
set turned {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        incr macros
        if {[$inst getOrient] ni $macro_orientations} {
            lappend turned "[$inst getName]:[$inst getOrient]"
        }
    }
}
result macro_orientation [expr {![llength $turned]}] \
    "$macros macros, [llength $turned] in other orientations than $macro_orientations [lrange $turned 0 4]"

if {$notched} {
    set tiles {}
    set srams {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        if {[regexp {u_tile_(\d+)$} [$inst getName] -> index]} {
            dict set tiles $index $inst
        } elseif {[regexp {u_sram_b(\d)_c(\d)} [$inst getName] -> bank column]} {
            dict set srams $column $bank $inst
        }
    }

    set overlaps {}
    set macro_list [concat [dict values $tiles] {*}[lmap column [dict values $srams] {dict values $column}]]
    for {set i 0} {$i < [llength $macro_list]} {incr i} {
        set a [lindex $macro_list $i]
        if {![covers [box_of $core] [box_of [$a getBBox]]]} {
            lappend overlaps "[$a getName]:outside"
        }
        for {set j [expr {$i + 1}]} {$j < [llength $macro_list]} {incr j} {
            set b [lindex $macro_list $j]
            if {[overlap [box_of [$a getBBox]] [box_of [$b getBBox]]]} {
                lappend overlaps "[$a getName]:[$b getName]"
            }
        }
    }
    result macro_overlap [expr {[llength $macro_list] == 16 && ![llength $overlaps]}] \
        "[llength $macro_list] of 16 macros found, [llength $overlaps] overlapping or outside the core [lrange $overlaps 0 2]"

    # Tile groups
    # Each group is a 2 by 2 array in its quarter, group A against the west
    # edge and group B against the south edge, with channels of at most
    # tile_channel between its columns and rows.
    proc group_box {tiles indices} {
        set boxes [lmap index $indices {box_of [[dict get $tiles $index] getBBox]}]
        list \
            [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]] \
            [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]] \
            [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]] \
            [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
    }

    # Gaps between the two columns and the two rows of a group, or nothing if
    # the tiles do not line up within a micron. A mirrored tile may stand a
    # few nanometres aside, where place_macro puts its pins on the tracks.
    proc channels {tiles indices} {
        set boxes [lmap index $indices {box_of [[dict get $tiles $index] getBBox]}]
        set gaps {}
        foreach low {0 1} high {2 3} {
            set sorted [lsort -integer -index $low $boxes]
            set first [lrange $sorted 0 1]
            set second [lrange $sorted 2 3]
            if {abs([lindex $first 0 $low] - [lindex $first 1 $low]) > $::dbu \
                    || abs([lindex $second 0 $low] - [lindex $second 1 $low]) > $::dbu} {
                return {}
            }
            lappend gaps [expr {min([lindex $second 0 $low], [lindex $second 1 $low]) \
                - max([lindex $first 0 $high], [lindex $first 1 $high])}]
        }
        return $gaps
    }

    if {[dict size $tiles] == 8} {
        set group_a [group_box $tiles {0 1 2 3}]
        set group_b [group_box $tiles {4 5 6 7}]
        set west_quarter [list [$die xMin] $corner_y $corner_x [$die yMax]]
        set south_quarter [list $corner_x [$die yMin] [$die xMax] $corner_y]
        set against_west [expr {[lindex $group_a 0] - [$die xMin] <= round(($west_strip + $x_step) * $dbu)}]
        set against_south [expr {[lindex $group_b 1] - [$die yMin] <= round(($south_strip + $y_step) * $dbu)}]
        result tile_groups [expr {[covers $west_quarter $group_a] && [covers $south_quarter $group_b] \
                && $against_west && $against_south}] \
            "group A at [lmap v $group_a {microns $v}], group B at [lmap v $group_b {microns $v}]"

        set widths [concat [channels $tiles {0 1 2 3}] [channels $tiles {4 5 6 7}]]
        set channel_ok [expr {[llength $widths] == 4}]
        foreach width $widths {
            if {$width <= 0 || $width > round($tile_channel * $dbu)} {
                set channel_ok 0
            }
        }
        result tile_channels $channel_ok "columns and rows of group A and B apart by [lmap w $widths {microns $w}] um, at most $tile_channel"

        set spine_a [expr {$corner_x - [lindex $group_a 2]}]
        set spine_b [expr {$corner_y - [lindex $group_b 3]}]
        result spine_bands [expr {min($spine_a, $spine_b) >= round($spine_min * $dbu)}] \
            "spine A [microns $spine_a] um, spine B [microns $spine_b] um, at least $spine_min"
    } else {
        result tile_groups 0 "[dict size $tiles] of 8 tiles found"
    }

    # SRAM pairs
    # The two banks of a column stand side by side at one height, each with
    # its pin edge toward the channel between them. Group A's pairs (columns
    # 0 and 1) form a row under group A, group B's (2 and 3) a column west of
    # group B.
    proc pin_side {inst} {
        set box [$inst getBBox]
        set middle [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set sum 0.0
        set count 0
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
                continue
            }
            set pin [$iterm getBBox]
            set sum [expr {$sum + ([$pin xMin] + [$pin xMax]) / 2.0 - $middle}]
            incr count
        }
        expr {$count == 0 ? "none" : ($sum > 0 ? "east" : "west")}
    }

    set pair_faults {}
    set widths {}
    set pairs {}
    foreach column {0 1 2 3} {
        if {![dict exists $srams $column 0] || ![dict exists $srams $column 1]} {
            lappend pair_faults "column $column incomplete"
            continue
        }
        set banks [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
            [list [dict get $srams $column 0] [dict get $srams $column 1]]]
        lassign $banks west east
        set west_box [$west getBBox]
        set east_box [$east getBBox]
        set orients [lsort [list [$west getOrient] [$east getOrient]]]
        if {$orients ni {{MY R0} {MX R180}}} {
            lappend pair_faults "column $column in $orients"
        }
        if {[$west_box yMin] != [$east_box yMin]} {
            lappend pair_faults "column $column banks at different heights"
        }
        if {[pin_side $west] ne "east" || [pin_side $east] ne "west"} {
            lappend pair_faults "column $column pins face [pin_side $west] and [pin_side $east]"
        }
        set width [expr {[$east_box xMin] - [$west_box xMax]}]
        lappend widths [microns $width]
        if {$width < round($sram_channel * $dbu)} {
            lappend pair_faults "column $column channel [microns $width] um"
        }
        dict set pairs $column [list [$west_box xMin] [$west_box yMin] [$east_box xMax] [$east_box yMax]]
    }
    result sram_pairs [expr {![llength $pair_faults]}] "channels [join $widths {, }] um [join $pair_faults {; }]"

    if {[dict size $pairs] == 4 && [dict size $tiles] == 8} {
        lassign [dict get $pairs 0] r0x1 r0y1 r0x2 r0y2
        lassign [dict get $pairs 1] r1x1 r1y1 r1x2 r1y2
        lassign [dict get $pairs 2] c2x1 c2y1 c2x2 c2y2
        lassign [dict get $pairs 3] c3x1 c3y1 c3x2 c3y2
        set row_ok [expr {$r0y1 == $r1y1 && $r0x2 <= $r1x1 && max($r0y2, $r1y2) <= [lindex $group_a 1] \
            && $r0x1 < [lindex $group_a 2] && $r1x1 < [lindex $group_a 2]}]
        set column_ok [expr {$c2x1 == $c3x1 && $c3y2 <= $c2y1 && max($c2x2, $c3x2) <= [lindex $group_b 0] \
            && $c3y1 < [lindex $group_b 3]}]
        result sram_arrangement [expr {$row_ok && $column_ok}] \
            "group A's pairs [expr {$row_ok ? "form" : "do not form"}] a row under its tiles,\
             group B's [expr {$column_ok ? "form" : "do not form"}] a column beside them"

        # The center's band runs from the SRAM column's top to the SRAM row,
        # and from the column's west edge to the inner corner. No macro may
        # stand in it, nor between the row's east end and the corner.
        set band [list $c2x1 $c2y2 $corner_x $r0y1]
        set corner_piece [list $r1x2 $r0y1 $corner_x $corner_y]
        set intruders {}
        foreach inst $macro_list {
            set box [box_of [$inst getBBox]]
            if {[overlap $box $band] || [overlap $box $corner_piece]} {
                lappend intruders [$inst getName]
            }
        }
        set height [expr {$r0y1 - $c2y2}]
        result center_region [expr {![llength $intruders] && $height >= round($center_band * $dbu)}] \
            "band [microns [expr {$corner_x - $c2x1}]] by [microns $height] um at the inner corner, at least $center_band high,\
             [llength $intruders] macros in it [lrange $intruders 0 2]"
    }
}

# Scan chains
# A chain is followed from scan_in through SI pins, and the buffers and inverters
# that repair puts between them, to scan_out. At the top a chain passes through
# a tile from its scan_in pin to the scan_out pin of the same index.
proc scan_successors {net seen} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDFH* [$master getName]] && $pin eq "SI"} {
            lappend found [list flop $inst]
        } elseif {[$master isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
            lappend found [list block [$inst findITerm "scan_out\[$index\]"]]
        } elseif {[regexp {^(BUF|HB|INV|CKINV)} [$master getName]] && [$inst getName] ni $seen} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend found {*}[scan_successors [$out getNet] [concat $seen [$inst getName]]]
                }
            }
        }
    }
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            lappend found [list port $bterm]
        }
    }
    return $found
}

set flops [llength [lsearch -all -glob [lmap inst [$block getInsts] {[$inst getMaster] getName}] SDFH*]]
set lengths {}
set through_blocks {}
set broken {}
foreach bterm [$block getBTerms] {
    if {![string match scan_in* [$bterm getName]]} {
        continue
    }
    set net [$bterm getNet]
    set length 0
    set blocks 0
    set end ""
    while {$net ne "NULL" && $end eq ""} {
        set next [scan_successors $net {}]
        if {[llength $next] != 1} {
            lappend broken "[$bterm getName] forks or stops after $length flops"
            break
        }
        lassign [lindex $next 0] kind object
        switch $kind {
            port {
                set end [$object getName]
            }
            block {
                incr blocks
                set net [$object getNet]
            }
            flop {
                incr length
                set net [[$object findITerm QN] getNet]
            }
        }
    }
    dict lappend through_blocks $blocks $length
    lappend lengths $length
}
set total [expr {[llength $lengths] ? [tcl::mathop::+ {*}$lengths] : 0}]
result scan_chains [expr {[llength $lengths] == $scan_chains && ![llength $broken]}] \
    "[llength $lengths] chains of $scan_chains, lengths $lengths $broken"

# Flip-flops without scan pins
# Spare flip-flops stay off the chains on purpose, so they are counted apart.
# Any other is a register that scan does not reach.
set spare_flops 0
set unscanned {}
foreach inst [$block getInsts] {
    if {![regexp {^(DFF|DHL|DLL|ASYNC_DFF)} [[$inst getMaster] getName]]} {
        continue
    }
    if {[regexp {^spare_\d+_\d+$} [$inst getName]]} {
        incr spare_flops
    } else {
        lappend unscanned [$inst getName]
    }
}
set coverage "$total of $flops scan flops on a chain, $spare_flops spare flip-flops apart"
if {[llength $unscanned]} {
    append coverage ", [llength $unscanned] other flip-flops without scan [lrange $unscanned 0 2]"
}
result scan_coverage [expr {$total == $flops && $flops > 0 && ![llength $unscanned]}] $coverage

# Chains are balanced among those that pass the same number of blocks, since
# the blocks' own flops are not seen here.
dict for {blocks group} $through_blocks {
    set spread [expr {[tcl::mathfunc::max {*}$group] - [tcl::mathfunc::min {*}$group]}]
    result scan_balance_$blocks [expr {$spread <= 1}] \
        "[llength $group] chains through $blocks blocks, their own flops differ by $spread"
}

# Routing layers
# The flow's top layer must be the specification's, no pin lies above it, and
# supply wires reach at most the specification's supply layer.
set top_layer [lindex [split $signal_layers -] 1]
set limit_name $::env(DESIGN_NAME)
if {[info exists ::env(GRADE)]} {
    append limit_name _$::env(GRADE)
}
set limits [open signoff/$limit_name.limits.toml]
set limit_text [read $limits]
close $limits
set limit_layer [lindex [regexp -inline {\ntop_layer\s*=\s*"(\w+)"} $limit_text] 1]
set supply_layer [lindex [regexp -inline {\ntop_supply_layer\s*=\s*"(\w+)"} $limit_text] 1]
if {$supply_layer eq ""} {
    set supply_layer $limit_layer
}
result routing_top_layer [expr {$top_layer eq $limit_layer}] "flow routes up to $top_layer, the specification's top layer is $limit_layer"

set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set supply_level [[$tech findLayer $supply_layer] getRoutingLevel]
set above {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        set level $supply_level
    } else {
        set level $top_level
    }
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $level} {
                lappend above [$bterm getName]
            }
        }
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {![$box isVia] && [$layer getRoutingLevel] > $supply_level} {
                lappend above "[$net getName]:[$layer getName]"
            }
        }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
            lappend above "[$net getName]:[[$shape getTechLayer] getName]"
            break
        }
    }
}
result layers_used [expr {![llength $above]}] \
    "[llength $above] pins or wires above $top_layer (supply above $supply_layer) [lrange [lsort -unique $above] 0 4]"

puts "check_floorplan: [expr {$failed ? "$failed failed" : "all passed"}]"
exit [expr {$failed ? 1 : 0}]
