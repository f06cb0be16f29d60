# Spare cells
# Clusters of spare gates go over the standard-cell rows after global placement,
# so that a later logic fix can be made in the metal masks alone. Every
# placed cell lies within spare_radius (Manhattan) of a cluster; a cell that
# the cover missed gets a cluster of its own. The cluster's gates rotate
# through spare_mixes, and every input is tied to the cluster's TIELO.
# Outputs stay open.
#
# Spare flip-flops take the core clock and join its tree, so that a used one
# needs no clock wiring. They go to the clusters with the most registers in
# reach, where the tree's leaves already are. They are no scan cells and stay
# off the chains: a used one is a register that scan does not reach.

proc spare_cell_centers {block} {
    set centers {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE" || [$master isFiller]} {
            continue
        }
        if {[string match TAPCELL* [$master getName]]} {
            continue
        }
        set box [$inst getBBox]
        set register [regexp {^(DFF|SDF)} [$master getName]]
        lappend centers [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $register]
    }
    return $centers
}

# Cells binned by squares of one radius, for the searches below
proc spare_bins {cells radius} {
    set bins [dict create]
    foreach cell $cells {
        lassign $cell x y
        dict lappend bins [expr {$x / $radius}],[expr {$y / $radius}] $cell
    }
    return $bins
}

proc spare_near {bins radius x y {distance {}}} {
    if {$distance eq {}} {
        set distance $radius
    }
    set near {}
    set bin_x [expr {$x / $radius}]
    set bin_y [expr {$y / $radius}]
    for {set i [expr {$bin_x - 1}]} {$i <= $bin_x + 1} {incr i} {
        for {set j [expr {$bin_y - 1}]} {$j <= $bin_y + 1} {incr j} {
            if {[dict exists $bins $i,$j]} {
                foreach cell [dict get $bins $i,$j] {
                    lassign $cell cell_x cell_y
                    if {abs($cell_x - $x) + abs($cell_y - $y) <= $distance} {
                        lappend near $cell
                    }
                }
            }
        }
    }
    return $near
}

# Points (um) where later stages put cells at fixed places, such as the
# top's tile clock chains, count as cells for the reach but take no cluster.
proc place_spare_cells {clock_net {later_points {}}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set radius [expr {round($::spare_radius * $dbu)}]
    set cells [spare_cell_centers $block]
    set later {}
    foreach point $later_points {
        lassign $point x y
        lappend later [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}] 0]
    }
    set bins [spare_bins $cells $radius]

    # Greedy cover
    # The cells are counted in squares of spare_bin um. Every square that
    # holds cells is a candidate place, and the candidate that reaches the
    # most cells not yet reached becomes the next cluster, until every
    # square lies within reach less the square's own half diagonal.
    set bin_size [expr {round($::spare_bin * $dbu)}]
    set reach [expr {$radius - $bin_size}]
    set squares [dict create]
    foreach cell [concat $cells $later] {
        lassign $cell x y
        dict lappend squares [expr {$x / $bin_size}],[expr {$y / $bin_size}] $cell
    }
    set later_squares {}
    foreach cell $later {
        lassign $cell x y
        lappend later_squares [expr {$x / $bin_size}],[expr {$y / $bin_size}]
    }
    set square_points {}
    dict for {key members} $squares {
        lassign [split $key ,] i j
        lappend square_points [list [expr {$i * $bin_size + $bin_size / 2}] [expr {$j * $bin_size + $bin_size / 2}] \
            [llength $members] $key]
    }
    set square_bins [spare_bins $square_points $radius]

    # Squares in the narrow gaps between macros take no cluster. At the top
    # the gap between the SRAM row and tile 1 is 7.2 um high and its routing
    # was already full; three clusters there overflowed it.
    set gap_limit [expr {round($::spare_gap_limit * $dbu)}]
    set macro_boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set candidates {}
    foreach square $square_points {
        lassign $square x y
        set gaps {}
        foreach {low high} {x1 x2 y1 y2} {
            set below {}
            set above {}
            foreach box $macro_boxes {
                lassign $box x1 y1 x2 y2
                if {$low eq "x1"} {
                    set inside [expr {$y >= $y1 && $y <= $y2}]
                    set lower $x2
                    set upper $x1
                    set at $x
                } else {
                    set inside [expr {$x >= $x1 && $x <= $x2}]
                    set lower $y2
                    set upper $y1
                    set at $y
                }
                if {!$inside} {
                    continue
                }
                if {$lower <= $at && ($below eq {} || $lower > $below)} {
                    set below $lower
                }
                if {$upper >= $at && ($above eq {} || $upper < $above)} {
                    set above $upper
                }
            }
            if {$below ne {} && $above ne {}} {
                lappend gaps [expr {$above - $below}]
            }
        }
        if {[llength $gaps] && [tcl::mathfunc::min {*}$gaps] < $gap_limit} {
            continue
        }
        if {[lindex $square 3] in $later_squares} {
            continue
        }
        set eligible([lindex $square 3]) 1
        set reached {}
        set gain 0
        foreach other [spare_near $square_bins $radius $x $y $reach] {
            lappend reached [lindex $other 3]
            incr gain [lindex $other 2]
        }
        set reach_of([lindex $square 3]) $reached
        lappend candidates [list [lindex $square 3] $gain]
    }
    set candidates [lsort -integer -decreasing -index 1 $candidates]
    set clusters {}
    while {[llength $candidates]} {
        set candidates [lassign $candidates best]
        lassign $best key stale
        set gain 0
        foreach other $reach_of($key) {
            if {![info exists done($other)]} {
                incr gain [llength [dict get $squares $other]]
            }
        }
        if {$gain == 0} {
            continue
        }
        if {[llength $candidates] && $gain < [lindex $candidates 0 1]} {
            # Stale: back into the list at its new gain
            set position [lsearch -bisect -integer -decreasing -index 1 $candidates $gain]
            set candidates [linsert $candidates [expr {$position + 1}] [list $key $gain]]
            continue
        }
        foreach other $reach_of($key) {
            set done($other) 1
        }
        # The cluster sits on the square's cell nearest the square's middle.
        lassign [split $key ,] i j
        set middle_x [expr {$i * $bin_size + $bin_size / 2}]
        set middle_y [expr {$j * $bin_size + $bin_size / 2}]
        set nearest {}
        foreach cell [dict get $squares $key] {
            lassign $cell x y
            set distance [expr {abs($x - $middle_x) + abs($y - $middle_y)}]
            if {$nearest eq {} || $distance < $nearest} {
                set nearest $distance
                set point [list $x $y]
            }
        }
        lappend clusters $point
    }

    # Cells that no cluster reaches get one on the nearest square that may
    # take it, or else on themselves.
    set uncovered 0
    set cluster_bins [spare_bins $clusters $radius]
    foreach cell [concat $cells $later] {
        lassign $cell x y
        if {[llength [spare_near $cluster_bins $radius $x $y]]} {
            continue
        }
        set point [list $x $y]
        set nearest {}
        foreach square [spare_near $square_bins $radius $x $y $reach] {
            lassign $square square_x square_y - key
            set distance [expr {abs($square_x - $x) + abs($square_y - $y)}]
            if {[info exists eligible($key)] && ($nearest eq {} || $distance < $nearest)} {
                set nearest $distance
                set point [lrange [lindex [dict get $squares $key] 0] 0 1]
            }
        }
        lappend clusters $point
        dict lappend cluster_bins [expr {[lindex $point 0] / $radius}],[expr {[lindex $point 1] / $radius}] $point
        incr uncovered
    }

    # Registers in reach of each cluster, for the spare flip-flops
    set ranked {}
    set index 0
    foreach point $clusters {
        lassign $point x y
        set registers 0
        foreach cell [spare_near $bins $radius $x $y] {
            incr registers [lindex $cell 2]
        }
        lappend ranked [list $index $registers]
        incr index
    }
    set flop_clusters {}
    foreach entry [lrange [lsort -integer -decreasing -index 1 $ranked] 0 [expr {$::spare_flops - 1}]] {
        lappend flop_clusters [lindex $entry 0]
    }

    # Cells of each cluster
    set db [ord::get_db]
    set tie_master [$db findMaster $::env(TIE_LOW)]
    set flop_master [$db findMaster $::spare_flop]
    set count 0
    set index 0
    foreach point $clusters {
        lassign $point x y
        set tie [odb::dbInst_create $block $tie_master spare_${index}_tie]
        set tie_net [odb::dbNet_create $block spare_${index}_low]
        [$tie findITerm L] connect $tie_net
        set insts [list $tie]
        set masters [lindex $::spare_mixes [expr {$index % [llength $::spare_mixes]}]]
        if {$index in $flop_clusters} {
            lappend masters $::spare_flop
        }
        set position 0
        foreach name $masters {
            set master [$db findMaster $name]
            if {$master eq "NULL"} {
                error "spares: no cell $name"
            }
            set inst [odb::dbInst_create $block $master spare_${index}_$position]
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
                    continue
                }
                if {[$mterm getSigType] eq "CLOCK"} {
                    [$inst findITerm [$mterm getName]] connect $clock_net
                } else {
                    [$inst findITerm [$mterm getName]] connect $tie_net
                }
            }
            lappend insts $inst
            incr position
        }
        foreach inst $insts {
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            incr count
        }
        incr index
    }

    # The resizer leaves the spares and their ties alone. The flip-flops stay
    # free, since the tree builder connects their clock pins.
    set_dont_touch [get_nets spare_*_low]
    foreach inst [$block getInsts] {
        if {[string match spare_* [$inst getName]] && [[$inst getMaster] getName] ne $::spare_flop} {
            set_dont_touch [get_cells [$inst getName]]
        }
    }
    puts "spares: $count cells in [llength $clusters] clusters ([llength $flop_clusters] with a flip-flop,\
        $uncovered added for cells out of reach), [llength $cells] placed cells"
}

# Spare flip-flops and the clock tree
# Left on the clock's root net, the spare flip-flops made the tree builder
# reach out to them and widened the top's register spread from 28 to 37 ps.
# Their clock pins come off the root for the build, and each is hung on the
# leaf net nearest to it afterwards, which one more pin hardly loads.
proc detach_spare_flops {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^spare_\d+_\d+$} [$inst getName]] && [[$inst getMaster] getName] eq $::spare_flop} {
            set pin [$inst findITerm CLK]
            $pin disconnect
            lappend pins $pin
        }
    }
    return $pins
}

# Nets of the tree that clock registers, below clock buffers and gates
proc clock_leaf_nets {net} {
    set leaves {}
    set registers 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] && ![$iterm isClocked]} {
            continue
        }
        set master [[$iterm getInst] getMaster]
        if {[$master getType] ne "CORE"} {
            continue
        }
        set name [$master getName]
        if {[regexp {^(BUF|INV|ICG)} $name]} {
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend leaves {*}[clock_leaf_nets [$output getNet]]
                }
            }
        } elseif {[regexp {^(DFF|SDF)} $name]} {
            incr registers
        }
    }
    if {$registers} {
        lappend leaves $net
    }
    return $leaves
}

proc attach_spare_flops {pins root} {
    set leaves {}
    foreach net [clock_leaf_nets $root] {
        set driver [[$net getFirstOutput] getInst]
        lappend leaves [list $net {*}[$driver getLocation]]
    }
    foreach pin $pins {
        lassign [[$pin getInst] getLocation] x y
        set best {}
        foreach leaf $leaves {
            lassign $leaf net leaf_x leaf_y
            set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$best eq {} || $distance < $best} {
                set best $distance
                set nearest $net
            }
        }
        $pin connect $nearest
        puts "spares: [[$pin getInst] getName] on [$nearest getName],\
            [format %.1f [expr {$best / double([[ord::get_db_block] getDbUnitsPerMicron])}]] um from its driver"
    }
}
