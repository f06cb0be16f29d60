# azalea_cpr metal-only ECO, part 1: the patch on the base's spare cells
# The patch of ECO_PATCH is mapped onto the free spare cells nearest the
# registers that it feeds, and connected in the database. No cell is added,
# removed, moved or resized. The nets whose pins changed lose their wires and
# are written out for the router's scratch session; nets that only gain a
# patch input keep theirs, and the new pin is joined to the nearest load pin
# on that net.

source flow/common/setup.tcl
source flow/top/settings.tcl

load_checkpoint $::env(ECO_BASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]
source $::env(ECO_PATCH)
set out $build/eco
file mkdir $out

proc location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc find_register {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no register $name"
    }
    return $inst
}

# Whether a net's wires keep to the patch's layers ("low"), reach above them
# ("high") or are absent ("none")
lassign [split $eco_signal_layers -] bottom_layer top_layer
set top_level [[[$db getTech] findLayer $top_layer] getRoutingLevel]
proc wire_layers {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return none
    }
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            continue
        }
        if {[[$shape getTechLayer] getRoutingLevel] > $::top_level} {
            return high
        }
    }
    return low
}

# Patch registers and their base values
set anchor_x 0
set anchor_y 0
set signals [dict create]
set register_pins {}
foreach entry $patch_registers {
    lassign $entry name base_signal new_signal source
    set register [find_register $name]
    set pin [$register findITerm D]
    dict set signals $base_signal [list net [$pin getNet]]
    # A signal taken at an input pin of the cell that drives the D pin
    if {[llength $source]} {
        lassign $source source_pin source_signal
        set driver [[[$pin getNet] getFirstOutput] getInst]
        set source_net [[$driver findITerm $source_pin] getNet]
        dict set signals $source_signal [list taps [list $source_net]]
        puts "eco: $source_signal is [$source_net getName], at [$driver getName]/$source_pin"
    }
    lappend register_pins $pin $new_signal
    lassign [location $register] x y
    incr anchor_x $x
    incr anchor_y $y
}
set anchor [list [expr {$anchor_x / [llength $patch_registers]}] [expr {$anchor_y / [llength $patch_registers]}]]
puts "eco: patch anchored at [format {%.1f %.1f} {*}[lmap value $anchor {expr {$value / double($dbu)}}]] um"

# Inputs: every net that carries the register's output through buffers and
# inverters, with its polarity
proc carriers {net polarity} {
    set found [list [list $net $polarity]]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master]} {
            lappend found {*}[carriers [[$inst findITerm Y] getNet] $polarity]
        } elseif {[string match INV* $master]} {
            lappend found {*}[carriers [[$inst findITerm Y] getNet] [expr {!$polarity}]]
        }
    }
    return $found
}

dict for {signal source} $patch_inputs {
    lassign $source name polarity
    set nets {}
    foreach entry [carriers [[[find_register $name] findITerm QN] getNet] 0] {
        lassign $entry net net_polarity
        if {$net_polarity == $polarity} {
            lappend nets $net
        }
    }
    if {![llength $nets]} {
        error "eco: $name reaches no net of polarity $polarity"
    }
    dict set signals $signal [list taps $nets]
}

# Spares
# The gates are taken in order, each the free spare of its type nearest the
# middle of the cells that drive its inputs and, for an output to a register,
# that register, so that a chain of gates stays short. Every spare must lie
# within eco_spare_reach of the patch's registers.
set spares {}
set reach_limit [expr {round($eco_spare_reach * $dbu)}]
set in_reach [dict create]
set needed [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^spare_\d+_\d+$} [$inst getName]]} {
        set reach [distance [location $inst] $anchor]
        if {$reach <= $reach_limit} {
            lappend spares $inst
            dict incr in_reach [[$inst getMaster] getName]
        }
    }
}
foreach gate $patch_gates {
    dict incr needed [lindex $gate 0]_ASAP7_75t_L
}
set register_of {}
foreach entry $patch_registers {
    dict set register_of [lindex $entry 2] [find_register [lindex $entry 0]]
}
set used {}
set gate_of [dict create]
set report [open $out/spares.rpt w]
puts $report "Spares within $eco_spare_reach um of the patch's registers, by type: needed and free"
dict for {master count} $needed {
    set free [expr {[dict exists $in_reach $master] ? [dict get $in_reach $master] : 0}]
    puts $report [format "  %-22s %3d %3d %s" $master $count $free [expr {$free >= $count ? "fits" : "short"}]]
}
puts $report "Gates"
foreach gate $patch_gates {
    lassign $gate type pins output
    set master ${type}_ASAP7_75t_L
    set points {}
    foreach {pin signal} $pins {
        if {[dict exists $gate_of $signal]} {
            lappend points [location [dict get $gate_of $signal]]
        } elseif {[dict exists $signals $signal]} {
            lassign [dict get $signals $signal] kind value
            set net [expr {$kind eq "net" ? $value : [lindex $value 0]}]
            if {$kind eq "net" || [llength $value] == 1} {
                lappend points [location [[$net getFirstOutput] getInst]]
            }
        }
    }
    if {[dict exists $register_of $output]} {
        lappend points [location [dict get $register_of $output]]
    }
    set target $anchor
    if {[llength $points]} {
        set target [list [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}] \
            [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]]
    }
    set chosen {}
    set best {}
    foreach inst $spares {
        if {[[$inst getMaster] getName] ne $master || [$inst getName] in $used} {
            continue
        }
        set reach [distance [location $inst] $target]
        if {$best eq {} || $reach < $best} {
            set best $reach
            set chosen $inst
        }
    }
    if {$chosen eq {}} {
        close $report
        error "eco: no free spare $master within $eco_spare_reach um"
    }
    lappend used [$chosen getName]
    dict set gate_of $output $chosen
    puts $report [format "  %-14s %-22s %-24s %6.1f um from its inputs, %6.1f um from the anchor" $output $master \
        [$chosen getName] [expr {$best / double($dbu)}] [expr {[distance [location $chosen] $anchor] / double($dbu)}]]
}
close $report

# Connections
# A spare's inputs leave its cluster's tie net, which is routed again. The
# gates' outputs drive new nets, the registers' D pins the last of them.
set rerouted {}
set taps [dict create]
foreach gate $patch_gates {
    lassign $gate type pins output
    set inst [dict get $gate_of $output]
    unset_dont_touch [get_cells [$inst getName]]
    set net [odb::dbNet_create $block eco_$output]
    [$inst findITerm Y] connect $net
    dict set signals $output [list net $net]
    lappend rerouted $net
}
foreach gate $patch_gates {
    lassign $gate type pins output
    set inst [dict get $gate_of $output]
    foreach {pin signal} $pins {
        set iterm [$inst findITerm $pin]
        set tie [$iterm getNet]
        if {$tie ni $rerouted} {
            unset_dont_touch [get_nets [$tie getName]]
            lappend rerouted $tie
        }
        $iterm disconnect
        lassign [dict get $signals $signal] kind value
        if {$kind eq "net"} {
            $iterm connect $value
            continue
        }
        # Input on a net that the base routes. A net wired on the patch's
        # layers alone within reach is routed again whole, the nearest first.
        # Otherwise the gate is joined to one of the nearest net's load pins,
        # the nearest first, so that that net's wires stay.
        set low {}
        set loads {}
        foreach net $value {
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} {
                    continue
                }
                set reach [distance [location [$load getInst]] [location $inst]]
                lappend loads [list $load $reach]
                if {$reach <= $reach_limit && [wire_layers $net] in {low none}} {
                    lappend low [list $net $reach]
                }
            }
        }
        if {[llength $low]} {
            set net [lindex [lsort -integer -index 1 $low] 0 0]
            $iterm connect $net
            if {$net ni $rerouted} {
                lappend rerouted $net
            }
            continue
        }
        set loads [lsort -integer -index 1 $loads]
        set net [[lindex $loads 0 0] getNet]
        $iterm connect $net
        set candidates {}
        foreach entry $loads {
            set load [lindex $entry 0]
            if {[$load getNet] eq $net && [llength $candidates] < $eco_tap_candidates} {
                lappend candidates [list [[$load getInst] getName] [[$load getMTerm] getName]]
            }
        }
        # Patch inputs on one net share its tap.
        if {[dict exists $taps [$net getName]]} {
            dict with taps [$net getName] {
                lappend pins [list [$inst getName] $pin]
            }
        } else {
            dict set taps [$net getName] [dict create candidates $candidates pins [list [list [$inst getName] $pin]]]
        }
    }
}
foreach {pin signal} $register_pins {
    set base_net [$pin getNet]
    if {$base_net ni $rerouted} {
        lappend rerouted $base_net
    }
    $pin disconnect
    $pin connect [lindex [dict get $signals $signal] 1]
}

# Wires of the nets whose pins changed
foreach net $rerouted {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

file delete -force $out/route_status $out/tap_choice.tcl $out/route_attempts.rpt
set file [open $out/nets.tcl w]
puts $file "set eco_rerouted {[lmap net $rerouted {$net getName}]}"
puts $file "set eco_taps {[lmap {name tap} $taps {list $name [dict get $tap candidates] [dict get $tap pins]}]}"
close $file
puts "eco: [llength $used] spares used, [llength $rerouted] nets to route, [dict size $taps] taps on routed nets"

write_db $out/patched.odb
write_def $out/patched.def
write_verilog $out/patched.v
