# Clock balance on the routed wires
#
# The tree is balanced on estimates that price every clock wire on M5. Routed,
# the branches on the longest trunks come later than the rest: in one build
# the whole subtree of the west edge's input stage came 13 to 27 ps after the
# mean at SS, and the tree's registers lay 39.2 ps apart. Each round here
# narrows the spread of the registers' arrival, the wider of SS and FF, by the
# first of three moves that helps: the branch that narrows it most is fed
# from the net above its own and skips one buffer delay, or else the buffers
# above the latest and the earliest register are resized a step at a time,
# or else the earliest branch gets a buffer in front. The moves are timed on
# the extracted wires before one is kept.

# Arrival of the rising clock at a pin, midway between early and late, or
# nothing where the clock does not reach it
proc clock_arrival {pin corner clock_name} {
    with_output_to_variable text {
        report_arrival -scene $corner -digits 3 $pin
    }
    if {![regexp "\\($clock_name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        return {}
    }
    expr {($early + $late) / 2.0}
}

# Tree nets above a net, nearest first, through buffers
proc nets_above {net} {
    set above {}
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            return $above
        }
        set net [[[$driver getInst] findITerm A] getNet]
        lappend above $net
    }
}

# Raises the branch that narrows the spread of the registers' arrival most,
# taken as the wider of the corners' spreads, if it narrows it by at least
# min_gain ps. Returns the buffer moved, or nothing.
proc raise_late_branch {clock_name corners min_gain} {
    set block [ord::get_db_block]

    # Registers by the nets above each
    set registers {}
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]
                && [clock_arrival [get_pins [$inst getName]/CLK] [lindex $corners 0] $clock_name] ne {}} {
            lappend registers $inst
        }
    }
    set branch_members {}
    set index 0
    foreach inst $registers {
        set net [[$inst findITerm CLK] getNet]
        foreach branch [concat [list $net] [nets_above $net]] {
            dict set branch_members [$branch getName] $index 1
        }
        incr index
    }
    set ordered {}
    set spread {}
    foreach corner $corners {
        set index 0
        set times {}
        foreach inst $registers {
            lappend times [list [clock_arrival [get_pins [$inst getName]/CLK] $corner $clock_name] $index]
            incr index
        }
        dict set ordered $corner [lsort -real -index 0 $times]
        dict set spread $corner [expr {[lindex [dict get $ordered $corner] end 0] - [lindex [dict get $ordered $corner] 0 0]}]
        puts [format "clock balance: %d registers at %s, spread %.1f ps" [llength $registers] $corner [dict get $spread $corner]]
    }
    set spread_now [tcl::mathfunc::max {*}[dict values $spread]]

    # Each branch moved above its parent buffer skips that buffer's delay.
    # The rest of the tree is taken as it stands.
    set best {}
    set best_spread $spread_now
    dict for {name members} $branch_members {
        set net [$block findNet $name]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        set buffer [$driver getInst]
        set parent [[[$buffer findITerm A] getNet] getFirstOutput]
        if {$parent eq "NULL" || ![string match BUF* [[[$parent getInst] getMaster] getName]]} {
            continue
        }
        set parent [$parent getInst]
        if {[dict size $members] == [llength $registers]} {
            continue
        }
        set new_spread 0
        set gains {}
        foreach corner $corners {
            set others {}
            set branch {}
            foreach entry [dict get $ordered $corner] {
                if {[dict exists $members [lindex $entry 1]]} {
                    lappend branch [lindex $entry 0]
                } elseif {![llength $others]} {
                    lappend others [lindex $entry 0]
                }
            }
            foreach entry [lreverse [dict get $ordered $corner]] {
                if {![dict exists $members [lindex $entry 1]]} {
                    lappend others [lindex $entry 0]
                    break
                }
            }
            lassign $others others_earliest others_latest
            set buffer_input [clock_arrival [get_pins [$buffer getName]/A] $corner $clock_name]
            set parent_input [clock_arrival [get_pins [$parent getName]/A] $corner $clock_name]
            if {$buffer_input eq {} || $parent_input eq {}} {
                set new_spread {}
                break
            }
            set gain [expr {$buffer_input - $parent_input}]
            lappend gains $gain
            set corner_spread [expr {max($others_latest, [lindex $branch end] - $gain) \
                - min($others_earliest, [lindex $branch 0] - $gain)}]
            set new_spread [expr {max($new_spread, $corner_spread)}]
        }
        if {$new_spread ne {} && $new_spread < $best_spread} {
            set best_spread $new_spread
            set best [list $buffer $parent $gains [dict size $members]]
        }
    }
    if {![llength $best] || $spread_now - $best_spread < $min_gain} {
        puts "clock balance: no branch narrows the spread by $min_gain ps"
        return {}
    }
    lassign $best buffer parent gains count
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect [[$parent findITerm A] getNet]
    puts [format "clock balance: %s (%d registers) fed ahead of %s, %s ps earlier, spread %.1f to %.1f ps" \
        [$buffer getName] $count [$parent getName] [join [lmap gain $gains {format %.1f $gain}] /] $spread_now $best_spread]
    return [$buffer getName]
}

# Spread of the registers' arrival over the corners, the wider of them
proc arrival_spread {registers clock_name corners} {
    set spread 0
    foreach corner $corners {
        set times [lmap inst $registers {clock_arrival [get_pins [$inst getName]/CLK] $corner $clock_name}]
        set spread [expr {max($spread, [tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times])}]
    }
    return $spread
}

# Delays the branch that holds the earliest register, at the corner where the
# spread is widest, by a buffer of the given cell in front of it, if that narrows the spread by at least min_gain
# ps. Each of the largest candidates is tried and timed, and only the best is
# kept. Returns the buffer added, or nothing.
proc delay_early_branch {clock_name corners min_gain master candidates} {
    set block [ord::get_db_block]
    set registers {}
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]
                && [clock_arrival [get_pins [$inst getName]/CLK] [lindex $corners 0] $clock_name] ne {}} {
            lappend registers $inst
        }
    }
    set corner [lindex $corners 0]
    set widest 0
    foreach candidate $corners {
        set times [lmap inst $registers {clock_arrival [get_pins [$inst getName]/CLK] $candidate $clock_name}]
        set corner_spread [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
        if {$corner_spread > $widest} {
            set widest $corner_spread
            set corner $candidate
        }
    }
    set earliest {}
    foreach inst $registers {
        set time [clock_arrival [get_pins [$inst getName]/CLK] $corner $clock_name]
        if {$earliest eq {} || $time < [lindex $earliest 0]} {
            set earliest [list $time $inst]
        }
    }
    set spread [arrival_spread $registers $clock_name $corners]
    puts [format "clock balance: spread %.1f ps before delaying, earliest register at %s %s" $spread $corner [[lindex $earliest 1] getName]]

    # The branches above the earliest register, nearest first
    set net [[[lindex $earliest 1] findITerm CLK] getNet]
    set branches [lrange [concat [list $net] [nets_above $net]] 0 [expr {$candidates - 1}]]
    set best {}
    set best_spread $spread
    set cell [[ord::get_db] findMaster $master]
    set index 0
    foreach branch $branches {
        set driver [$branch getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        set buffer [$driver getInst]
        set input [$buffer findITerm A]
        set feed [$input getNet]
        set delay [odb::dbInst_create $block $cell clock_delay_buffer_$index]
        set net [odb::dbNet_create $block clock_delay_$index]
        $net setSigType CLOCK
        [$delay findITerm A] connect $feed
        [$delay findITerm Y] connect $net
        $input disconnect
        $input connect $net
        lassign [$buffer getLocation] x y
        $delay setLocation $x $y
        $delay setPlacementStatus PLACED
        set new_spread [arrival_spread $registers $clock_name $corners]
        puts [format "clock balance: a %s before %s gives %.1f ps" $master [$buffer getName] $new_spread]
        if {$new_spread < $best_spread} {
            set best_spread $new_spread
            set best $index
        }
        $input disconnect
        $input connect $feed
        set delay_name [$delay getName]
        set delay_net $net
        odb::dbInst_destroy $delay
        odb::dbNet_destroy $delay_net
        dict set tried $index [list $buffer $feed]
        incr index
    }
    if {$best eq {} || $spread - $best_spread < $min_gain} {
        puts "clock balance: no delay narrows the spread by $min_gain ps"
        return {}
    }
    lassign [dict get $tried $best] buffer feed
    set delay [odb::dbInst_create $block $cell clock_delay_buffer]
    set net [odb::dbNet_create $block clock_delay]
    $net setSigType CLOCK
    [$delay findITerm A] connect $feed
    [$delay findITerm Y] connect $net
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $net
    lassign [$buffer getLocation] x y
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    puts [format "clock balance: %s ahead of %s, spread %.1f to %.1f ps" $master [$buffer getName] $spread $best_spread]
    return [$delay getName]
}

# Resizes the buffers above the latest and the earliest register, at the
# corner where the spread is widest, one step at a time, timing each trial
# and keeping the best, while that narrows the spread by at least min_gain
# ps. The wires stay as they are. Returns the buffers resized.
proc resize_branches {clock_name corners min_gain sizes levels} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set registers {}
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]
                && [clock_arrival [get_pins [$inst getName]/CLK] [lindex $corners 0] $clock_name] ne {}} {
            lappend registers $inst
        }
    }
    set resized {}
    set spread [arrival_spread $registers $clock_name $corners]
    while {1} {
        # Extremes at the widest corner
        set widest 0
        foreach corner $corners {
            set times {}
            foreach inst $registers {
                lappend times [list [clock_arrival [get_pins [$inst getName]/CLK] $corner $clock_name] $inst]
            }
            set times [lsort -real -index 0 $times]
            set corner_spread [expr {[lindex $times end 0] - [lindex $times 0 0]}]
            if {$corner_spread > $widest} {
                set widest $corner_spread
                set early [lindex $times 0 1]
                set late [lindex $times end 1]
            }
        }

        # Larger buffers above the latest register, smaller above the earliest
        set trials {}
        foreach {register step} [list $late 1 $early -1] {
            set net [[$register findITerm CLK] getNet]
            foreach branch [lrange [concat [list $net] [nets_above $net]] 0 [expr {$levels - 1}]] {
                set driver [$branch getFirstOutput]
                if {$driver eq "NULL"} {
                    continue
                }
                set buffer [$driver getInst]
                set size [lsearch -exact $sizes [[$buffer getMaster] getName]]
                if {$size < 0 || $size + $step < 0 || $size + $step >= [llength $sizes]} {
                    continue
                }
                lappend trials [list $buffer [lindex $sizes [expr {$size + $step}]]]
            }
        }
        set best {}
        set best_spread $spread
        foreach trial $trials {
            lassign $trial buffer master
            set old [[$buffer getMaster] getName]
            $buffer swapMaster [$db findMaster $master]
            set trial_spread [arrival_spread $registers $clock_name $corners]
            $buffer swapMaster [$db findMaster $old]
            if {$trial_spread < $best_spread} {
                set best_spread $trial_spread
                set best $trial
            }
        }
        if {![llength $best] || $spread - $best_spread < $min_gain} {
            break
        }
        lassign $best buffer master
        puts [format "clock balance: %s from %s to %s, spread %.1f to %.1f ps" \
            [$buffer getName] [[$buffer getMaster] getName] $master $spread $best_spread]
        $buffer swapMaster [$db findMaster $master]
        lappend resized [$buffer getName]
        set spread $best_spread
    }
    return $resized
}
