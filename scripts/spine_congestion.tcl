# Global-route overflow in the spine bands beside the notch

source flow/common/setup.tcl
source $::env(LEVEL_FLOW)/settings.tcl

set stage $::env(LEVEL_STAGE)
set checks $build/checks
file mkdir $checks
set failed 0
set report [open $checks/${stage}_spine.rpt w]

proc say {text} {
    puts $text
    puts $::report $text
}

proc result {ok name text} {
    say "[expr {$ok ? "PASS" : "FAIL"}] $name: $text"
    if {!$ok} {
        incr ::failed
    }
}

if {![file exists $build/$stage.odb]} {
    error "spine: $build/$stage.odb is missing"
}
load_checkpoint $stage
read_constraints $::env(SDC_FUNC)
set_routing_layers -signal $signal_layers -clock $clock_layers

# Bands
# The notch is the placement blockage in the die's north-east corner. Spine A
# runs from tile group A's east edge to the notch, spine B from group B's
# north edge to the notch.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set notch {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
        set notch [list [$box xMin] [$box yMin]]
    }
}
if {![llength $notch]} {
    error "spine: no blockage in the die's north-east corner"
}
lassign $notch notch_x notch_y

set group_a_east {}
set group_b_north {}
foreach inst [$block getInsts] {
    if {![regexp {^u_tile_(\d+)$} [$inst getName] -> index]} {
        continue
    }
    set box [$inst getBBox]
    if {$index < 4} {
        lappend group_a_east [$box xMax]
    } else {
        lappend group_b_north [$box yMax]
    }
}
if {[llength $group_a_east] != 4 || [llength $group_b_north] != 4} {
    error "spine: expected tiles u_tile_0 to u_tile_7"
}
set group_a_east [tcl::mathfunc::max {*}$group_a_east]
set group_b_north [tcl::mathfunc::max {*}$group_b_north]

set bands [dict create \
    spine_a [list $group_a_east $notch_y $notch_x [$die yMax]] \
    spine_b [list $notch_x $group_b_north [$die xMax] $notch_y]]
dict for {name box} $bands {
    lassign $box x1 y1 x2 y2
    if {$x2 <= $x1 || $y2 <= $y1} {
        error "spine: $name is empty ([lmap value $box {expr {$value / double($dbu)}}])"
    }
}

# Global route
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set congestion $checks/${stage}_congestion.rpt
file delete $congestion
global_route -allow_congestion -congestion_report_file $congestion

# Overflow markers
# Each marker is one gcell edge over its capacity, with the tracks by which it
# is over. A report line that is not understood stops the check.
set markers {}
set marker {}
if {[file exists $congestion]} {
    set file [open $congestion]
    set lines [split [read $file] \n]
    close $file
} else {
    set lines {}
    say "note: the router wrote no congestion report, as it does when no gcell edge is over"
}
lappend lines "violation type: end"
foreach line $lines {
    set line [string trim $line]
    if {[string match "violation type:*" $line]} {
        if {[llength $marker]} {
            if {![dict exists $marker over] || ![dict exists $marker box]} {
                error "spine: marker without congestion or bbox in $congestion: $marker"
            }
            lappend markers $marker
        }
        set marker [dict create type [string trim [string range $line 15 end]]]
    } elseif {[regexp {congestion:(\d+)} $line -> over]} {
        dict set marker over $over
    } elseif {[regexp {^bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x1 y1 x2 y2]} {
        dict set marker box [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}]
    } elseif {$line ne "" && ![string match "srcs:*" $line]} {
        error "spine: line not understood in $congestion: $line"
    }
}

set total_tracks 0
foreach marker $markers {
    incr total_tracks [dict get $marker over]
}
say "spine $design $stage: [llength $markers] overflow markers over the die, $total_tracks tracks"
say ""
say [format "%-8s %-34s %8s %7s" Band "Box (um)" Markers Tracks]
set counts {}
dict for {name box} $bands {
    lassign $box left bottom right top
    set count 0
    set tracks 0
    foreach marker $markers {
        lassign [dict get $marker box] x1 y1 x2 y2
        if {$x1 < $right && $x2 > $left && $y1 < $top && $y2 > $bottom} {
            incr count
            incr tracks [dict get $marker over]
        }
    }
    dict set counts $name [list $count $tracks]
    say [format "%-8s %-34s %8d %7d" $name [join [lmap value $box {format %.1f [expr {$value / double($dbu)}]}]] $count $tracks]
}
say ""
dict for {name count} $counts {
    lassign $count gcells tracks
    result [expr {$tracks == 0}] "spine_overflow $name" "$tracks tracks over in $gcells gcells, limit 0"
}

say "spine $design $stage: [expr {$failed ? "$failed failed" : "all passed"}]"
close $report
exit [expr {$failed ? 1 : 0}]
