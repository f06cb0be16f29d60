# Port names by pattern, for pin placement and its check
# A pattern is a port or bus name, name[a:b] for bits a to b, or name[lower] and
# name[upper] for the two halves of a bus, so that a split follows NUM_PHASES.

proc ports_matching {pattern} {
    set block [ord::get_db_block]
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $pattern -> bus low high]} {
        set names {}
        for {set bit $low} {$bit <= $high} {incr bit} {
            if {[$block findBTerm "$bus\[$bit\]"] ne "NULL"} {
                lappend names "$bus\[$bit\]"
            }
        }
        return $names
    }

    regexp {^(\w+)(?:\[(lower|upper)\])?$} $pattern -> name half
    set bits {}
    foreach bterm [$block getBTerms] {
        set port [$bterm getName]
        if {$port eq $name} {
            lappend bits [list -1 $port]
        } elseif {[regexp "^$name\\\[(\\d+)\\\]\$" $port -> bit]} {
            lappend bits [list $bit $port]
        }
    }
    set bits [lsort -integer -index 0 $bits]
    set middle [expr {[llength $bits] / 2}]
    if {$half eq "lower"} {
        set bits [lrange $bits 0 [expr {$middle - 1}]]
    } elseif {$half eq "upper"} {
        set bits [lrange $bits $middle end]
    }
    return [lmap bit $bits {lindex $bit 1}]
}
