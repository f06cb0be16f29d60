# Scan chains stitched again in the order of the built clock tree
#
# The first stitch follows the placement alone, so neighbours on a chain often
# hang on different branches of the tree, and every such link pays for the
# skew and the derates of the clock paths that the two flops don't share. Once
# the tree is built, we walk it from its root and take each net's flops and
# branches nearest first, so that a chain runs through one leaf buffer's flops
# before it moves to the next, and mostly to a sibling.

set ::scan_kept {}

# Scan flops that a clock reaches, by the timer
proc scan_flops_of {clock} {
    set block [ord::get_db_block]
    set flops {}
    foreach cell [all_registers -clock $clock -cells] {
        set inst [$block findInst [get_full_name $cell]]
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend flops $inst
        }
    }
    return $flops
}

proc item_location {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    list $x $y
}

# Loads of a clock net, as scan flops and branches. A branch is a buffer,
# inverter or clock gate that the tree passes through. Macros and blocks end
# the walk, since their own chains are not ours to order.
proc clock_loads {net} {
    set flops {}
    set branches {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
            if {[[$iterm getMTerm] getName] eq "CLK"} {
                lappend flops $inst
            }
        } elseif {[string match ICG* $master]} {
            lappend branches [[$inst findITerm GCLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV)} $master] && [[$inst getMaster] getType] eq "CORE"} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend branches $output
            }
        }
    }
    list $flops $branches
}

# Flops under a clock net and their centre, once for each net
proc subtree_summary {net} {
    set key [$net getName]
    if {[info exists ::scan_subtree($key)]} {
        return $::scan_subtree($key)
    }
    lassign [clock_loads $net] flops branches
    set count [llength $flops]
    set sum_x 0
    set sum_y 0
    foreach flop $flops {
        lassign [$flop getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    foreach branch $branches {
        lassign [subtree_summary $branch] branch_count branch_x branch_y
        incr count $branch_count
        set sum_x [expr {$sum_x + $branch_x * $branch_count}]
        set sum_y [expr {$sum_y + $branch_y * $branch_count}]
    }
    if {$count} {
        set summary [list $count [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    } else {
        set summary [list 0 0 0]
    }
    set ::scan_subtree($key) $summary
    return $summary
}

# Flops under a clock net in tree order, nearest first from x y. Returns the
# order and the place where it ends.
proc tree_order {net x y} {
    lassign [clock_loads $net] flops branches
    set items {}
    foreach flop $flops {
        lassign [$flop getLocation] flop_x flop_y
        lappend items [list flop $flop $flop_x $flop_y]
    }
    foreach branch $branches {
        lassign [subtree_summary $branch] count branch_x branch_y
        if {$count} {
            lappend items [list branch $branch $branch_x $branch_y]
        }
    }
    set order {}
    while {[llength $items]} {
        set best 0
        set best_distance {}
        set index 0
        foreach item $items {
            set distance [expr {abs([lindex $item 2] - $x) + abs([lindex $item 3] - $y)}]
            if {$best_distance eq {} || $distance < $best_distance} {
                set best_distance $distance
                set best $index
            }
            incr index
        }
        lassign [lindex $items $best] kind object item_x item_y
        set items [lreplace $items $best $best]
        if {$kind eq "flop"} {
            lappend order $object
            set x $item_x
            set y $item_y
        } else {
            lassign [tree_order $object $x $y] below x y
            lappend order {*}$below
        }
    }
    list $order $x $y
}

# The net that feeds a chain's first SI, walking forward from a net through
# the buffers and inverters that the port, wire and setup repairs put on it.
proc chain_head {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
            return $net
        }
        if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
            set next [chain_head [[$inst findITerm Y] getNet]]
            if {$next ne ""} {
                dict set ::scan_kept [$inst getName] 1
                return $next
            }
        }
    }
    return ""
}

# The pin that a chain's last flop drives, walking back from the scan_out port
# through the buffers and inverters that serve the port alone. A cell whose
# output also drives logic ends the walk: an inverter that the setup repair
# shared between scan_out[16] and the threshold logic was rewired once, and
# the threshold load then read another register. Returns the pin, an iterm or
# the port itself, with its kind.
proc chain_tail {bterm} {
    set net [$bterm getNet]
    set pin [list bterm $bterm]
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            error "scan: [$bterm getName] has no driver"
        }
        set loads [llength [$net getBTerms]]
        foreach iterm [$net getITerms] {
            incr loads [$iterm isInputSignal]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] || $loads > 1} {
            return $pin
        }
        if {![regexp {^(BUF|HB|INV|CKINV)} $master]} {
            error "scan: [$bterm getName] is driven by [$inst getName] ($master)"
        }
        dict set ::scan_kept [$inst getName] 1
        set pin [list iterm [$inst findITerm A]]
        set net [[$inst findITerm A] getNet]
    }
}

proc connect_pin {pin net} {
    lassign $pin kind object
    $object disconnect
    $object connect $net
}

proc end_location {pin} {
    lassign $pin kind object
    if {$kind eq "iterm"} {
        return [item_location $object]
    }
    set box [[lindex [$object getBPins] 0] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Buffers and inverters between a QN and the SI pins of the old order, found
# by walking back from each SI pin
proc link_buffers {flops} {
    set buffers {}
    foreach flop $flops {
        set net [[$flop findITerm SI] getNet]
        while {$net ne "NULL"} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} {
                break
            }
            set inst [$driver getInst]
            if {![regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
                break
            }
            dict set buffers [$inst getName] 1
            set net [[$inst findITerm A] getNet]
        }
    }
    return $buffers
}

# Takes out the link cells that feed nothing once the chains are stitched again
proc remove_unloaded_buffers {buffers} {
    set block [ord::get_db_block]
    set removed 0
    set again 1
    while {$again} {
        set again 0
        foreach name [dict keys $buffers] {
            if {[dict exists $::scan_kept $name]} {
                continue
            }
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                continue
            }
            set output [[$inst findITerm Y] getNet]
            set loads 0
            if {$output ne "NULL"} {
                incr loads [llength [$output getBTerms]]
                foreach iterm [$output getITerms] {
                    incr loads [$iterm isInputSignal]
                }
            }
            if {$loads} {
                continue
            }
            odb::dbInst_destroy $inst
            if {$output ne "NULL"} {
                odb::dbNet_destroy $output
            }
            incr removed
            set again 1
        }
    }
    return $removed
}

# Stitches the flops under clock_net into chains. Each chain is a list of its
# head net, the point where that net enters, and the pin that its last flop
# must drive. The flops are cut into parts of equal length in tree order, and
# each chain, in the order given, takes the part that starts nearest its head.
# A chain must not end on a synchronizer's first stage, so such a flop moves
# to the front of its part.
proc stitch_in_tree_order {clock_net chains expected} {
    array unset ::scan_subtree
    set head_net [lindex $chains 0 0]
    lassign [lindex $chains 0 1] start_x start_y
    set flops [lindex [tree_order $clock_net $start_x $start_y] 0]
    if {[llength $flops] != $expected || [llength [lsort -unique $flops]] != $expected} {
        error "scan: the tree of [$clock_net getName] reaches [llength $flops] scan flops, not $expected"
    }

    set count [llength $chains]
    set size [expr {[llength $flops] / $count}]
    set remainder [expr {[llength $flops] % $count}]
    set parts {}
    for {set part 0} {$part < $count} {incr part} {
        set first [expr {$part * $size + min($part, $remainder)}]
        set last [expr {$first + $size + ($part < $remainder) - 1}]
        lappend parts [lrange $flops $first $last]
    }

    set buffers [link_buffers $flops]
    foreach flop $flops {
        [$flop findITerm SI] disconnect
    }
    set lengths {}
    foreach chain $chains {
        lassign $chain head point tail
        lassign $point head_x head_y
        set best {}
        set best_distance {}
        set index 0
        foreach part $parts {
            foreach end {0 end} {
                lassign [[lindex $part $end] getLocation] x y
                set distance [expr {abs($x - $head_x) + abs($y - $head_y)}]
                if {$best_distance eq {} || $distance < $best_distance} {
                    set best_distance $distance
                    set best [list $index $end]
                }
            }
            incr index
        }
        lassign $best index end
        set part [lindex $parts $index]
        set parts [lreplace $parts $index $index]
        if {$end eq "end"} {
            set part [lreverse $part]
        }
        set last [lindex $part end]
        if {[regexp {\.stage\\?\[0\\?\]} [$last getName]]} {
            set part [linsert [lrange $part 0 end-1] 0 $last]
        }

        # SDFH has only QN, so every link inverts the shifted data.
        set previous $head
        foreach flop $part {
            [$flop findITerm SI] connect $previous
            set output [$flop findITerm QN]
            if {[$output getNet] eq "NULL"} {
                $output connect [odb::dbNet_create [ord::get_db_block] scan_link_[$flop getId]]
            }
            set previous [$output getNet]
        }
        connect_pin $tail $previous
        lappend lengths [llength $part]
    }
    set removed [remove_unloaded_buffers $buffers]
    puts "scan: [$clock_net getName] chains of $lengths flops, $removed link buffers taken out"
    return $lengths
}
