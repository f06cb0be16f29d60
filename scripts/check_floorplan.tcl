# Holds a placed level and its flow settings to the floorplan and scan targets

set build $::env(LEVEL_BUILD)
set layout [expr {[info exists ::env(CHECK_LAYOUT)] ? $::env(CHECK_LAYOUT) : "$build/4_place.odb"}]
source $::env(LEVEL_FLOW)/settings.tcl
source flow/common/ports.tcl
read_db $layout

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failed 0

proc result {name ok text} {
    puts "check_floorplan [expr {$ok ? "PASS" : "FAIL"}] $name: $text"
    if {!$ok} {
        incr ::failed
    }
}

# Utilization
# The start is the synthesized area over the core, as the floorplan stage found it.
set report [open $build/reports/floorplan.rpt]
set start [lindex [regexp -inline -line {^start_utilization (\S+)} [read $report]] 1]
close $report
result start_utilization [expr {abs($start - $core_utilization) <= 0.01}] \
    "synthesized area fills [format %.1f [expr {100 * $start}]]% of the core, target [format %.1f [expr {100 * $core_utilization}]]%"

set core [$block getCoreArea]
set cell_area 0.0
set outside 0
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set cell_area [expr {$cell_area + double([$box dx]) * [$box dy]}]
    if {![[$inst getMaster] isBlock] && ([$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax])} {
        incr outside
    }
}
set placed [expr {$cell_area / ([$core dx] * double([$core dy]))}]
result placed_utilization [expr {$placed <= $max_utilization}] \
    "cells, taps and macros fill [format %.1f [expr {100 * $placed}]]% of the core, at most [format %.1f [expr {100 * $max_utilization}]]%"

set aspect [expr {double([$core dx]) / [$core dy]}]
result aspect [expr {abs($aspect - 1.0) <= $max_aspect_error}] "core width over height [format %.3f $aspect]"

# Keep-outs
result core_margin [expr {$outside == 0}] "$outside cells outside the core"

set die [$block getDieArea]
set corner_pins {}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        set box [$pin getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set near_x [expr {min($x - [$die xMin], [$die xMax] - $x) < $pin_corner_keepout * $dbu}]
        set near_y [expr {min($y - [$die yMin], [$die yMax] - $y) < $pin_corner_keepout * $dbu}]
        if {$near_x && $near_y} {
            lappend corner_pins [$bterm getName]
        }
    }
}
result pin_corners [expr {![llength $corner_pins]}] \
    "[llength $corner_pins] pins within $pin_corner_keepout um of a corner [lrange $corner_pins 0 4]"

# Pin sides
proc edge_of {box die} {
    set gaps [list \
        left [expr {[$box xMin] - [$die xMin]}] right [expr {[$die xMax] - [$box xMax]}] \
        bottom [expr {[$box yMin] - [$die yMin]}] top [expr {[$die yMax] - [$box yMax]}]]
    set best {}
    foreach {edge gap} $gaps {
        if {$best eq {} || $gap < [lindex $best 1]} {
            set best [list $edge $gap]
        }
    }
    return [lindex $best 0]
}

set misplaced {}
set placed_ports {}
foreach region $pin_regions {
    lassign $region edge begin end patterns
    foreach pattern $patterns {
        foreach name [ports_matching $pattern] {
            lappend placed_ports $name
            set bterm [$block findBTerm $name]
            set box [[lindex [$bterm getBPins] 0] getBBox]
            set along [expr {$edge in {left right} \
                ? ([$box yMin] + [$box yMax]) / 2.0 / [$die dy] \
                : ([$box xMin] + [$box xMax]) / 2.0 / [$die dx]}]
            if {[edge_of $box $die] ne $edge || $along < $begin - 0.01 || $along > $end + 0.01} {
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

# Scan chains
# A chain is followed from scan_in through SI pins, and the buffers and inverters
# that repair puts between them, to scan_out.
proc scan_successors {net seen} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
            lappend found [list flop $inst]
        } elseif {[regexp {^(BUF|HB|INV)} $master] && [$inst getName] ni $seen} {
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
set broken {}
foreach bterm [$block getBTerms] {
    if {![string match scan_in* [$bterm getName]]} {
        continue
    }
    set net [$bterm getNet]
    set length 0
    set end ""
    while {$net ne "NULL" && $end eq ""} {
        set next [scan_successors $net {}]
        if {[llength $next] != 1} {
            lappend broken "[$bterm getName] forks or stops after $length flops"
            break
        }
        lassign [lindex $next 0] kind object
        if {$kind eq "port"} {
            set end [$object getName]
        } else {
            incr length
            set net [[$object findITerm QN] getNet]
        }
    }
    lappend lengths $length
}
set total [expr {[llength $lengths] ? [tcl::mathop::+ {*}$lengths] : 0}]
result scan_chains [expr {[llength $lengths] == $scan_chains && ![llength $broken]}] \
    "[llength $lengths] chains of $scan_chains, lengths $lengths $broken"
result scan_coverage [expr {$total == $flops && $flops > 0}] "$total of $flops scan flops on a chain"
if {[llength $lengths]} {
    set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
    result scan_balance [expr {$spread <= 1}] "chain lengths differ by $spread"
}

# Routing layers
# The flow's top layer must be the specification's, and no pin or supply wire lies above it.
set top_layer [lindex [split $signal_layers -] 1]
set limits [open signoff/$::env(DESIGN_NAME).limits.toml]
set limit_layer [lindex [regexp -inline {top_layer\s*=\s*"(\w+)"} [read $limits]] 1]
close $limits
result routing_top_layer [expr {$top_layer eq $limit_layer}] "flow routes up to $top_layer, the specification's top layer is $limit_layer"

set tech [ord::get_db_tech]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set above {}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                lappend above [$bterm getName]
            }
        }
    }
}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {![$box isVia] && [$layer getRoutingLevel] > $top_level} {
                lappend above "[$net getName]:[$layer getName]"
            }
        }
    }
}
result layers_used [expr {![llength $above]}] "[llength $above] pins or supply wires above $top_layer [lrange [lsort -unique $above] 0 4]"

puts "check_floorplan: [expr {$failed ? "$failed failed" : "all passed"}]"
exit [expr {$failed ? 1 : 0}]
