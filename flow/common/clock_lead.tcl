# Registers and macros clocked ahead of the tree

# The net that many buffer levels above a net, for a macro's own clock buffer
proc tap_net {net levels} {
    for {set level 0} {$level < $levels} {incr level} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            break
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return $net
}

# Registers whose D pin an input port reaches through buffers alone
proc port_registers {ports} {
    set block [ord::get_db_block]
    set registers {}
    foreach port $ports {
        set nets [list [[$block findBTerm [get_full_name $port]] getNet]]
        while {[llength $nets]} {
            set net [lindex $nets 0]
            set nets [lrange $nets 1 end]
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "D"} {
                    dict set registers [$inst getName] 1
                } elseif {[regexp {^(BUF|HB)} $master]} {
                    lappend nets [[$inst findITerm Y] getNet]
                }
            }
        }
    }
    dict keys $registers
}

# Input registers ahead of the mean
# Port budgets count from the mean clock arrival, with the early derate on that
# reference and the late one on the capture, so an input register clocked at
# the mean still asks for 25 to 30 ps of hold at FF, paid in buffers on every
# port. The tree builds a negative latency on a register's clock pin as skew
# (the clock tree hook asks for that), so these registers are given one.
proc lead_input_registers {ports lead} {
    set registers [port_registers $ports]
    set_clock_latency -$lead [get_pins [lmap register $registers {string cat $register /CLK}]]
    puts "clock lead: [llength $registers] input registers asked to come $lead ps early"
    return $registers
}
