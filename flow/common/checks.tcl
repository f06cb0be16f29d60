# Checks that stop a stage

# Unconstrained endpoints in the mode that is loaded
proc check_constrained {} {
    with_output_to_variable report {
        check_setup -verbose -unconstrained_endpoints
    }
    if {[regexp -nocase {unconstrained} $report]} {
        puts $report
        error "timing: unconstrained endpoints"
    }
    puts "timing: every endpoint is constrained"
}

# Every supply pin on a supply net
proc check_supplies {} {
    set block [ord::get_db_block]
    set open 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$net isSpecial] || [$net getSigType] ne $type} {
                if {$open < 10} {
                    puts "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
                }
                incr open
            }
        }
    }
    if {$open} {
        error "supply: $open supply pins unconnected"
    }
    puts "supply: every supply pin is connected"
}

# Macros placed, fixed, inside the core and in an allowed orientation
proc check_macros {orientations} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set bad 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            puts "macro: $name is not fixed"
            incr bad
        }
        if {[$inst getOrient] ni $orientations} {
            puts "macro: $name is in [$inst getOrient], allowed are $orientations"
            incr bad
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
                || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            puts "macro: $name lies outside the core"
            incr bad
        }
    }
    if {$bad} {
        error "macro: $bad faults"
    }
    puts "macro: every macro is legal"
}
