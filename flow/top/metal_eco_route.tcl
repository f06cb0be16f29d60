# azalea_cpr metal-only ECO, part 2: routing the patch in a scratch session
# The router moves the wires next to the ones it routes, clock trunks too,
# and neither fixed wires nor dont_touch stop it. So the patched DEF is read
# into a session of its own in which every other net is made special, its
# wires turned into special wires, which the router keeps as they are. Clock
# nets go first. A patch input on a routed net is routed as a net of its own
# from the nearest load pin to the new pin, and joins that net again when the
# wires are spliced back.

source flow/top/settings.tcl

set out $::env(LEVEL_BUILD)/eco

# The recipe runs this session up to eco_route_attempts times. Once one has
# routed the patch clean, the later ones have nothing to do.
if {[file exists $out/route_status]} {
    set handle [open $out/route_status]
    set status [string trim [read $handle]]
    close $handle
    if {$status eq "clean"} {
        puts "eco: the patch is routed"
        exit
    }
}
set attempt 0
set choice {}
set last_moved {}
if {[file exists $out/tap_choice.tcl]} {
    source $out/tap_choice.tcl
}
incr attempt

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(EXTRA_LEFS)] {
    read_lef $lef
}
read_def $out/patched.def
source $out/nets.tcl
set block [ord::get_db_block]

# Taps as nets of their own, each from the load pin of this attempt. A tap
# whose load pins all failed has its net routed again whole instead.
set index 0
set tap_parents {}
set tap_pins {}
foreach tap $eco_taps {
    lassign $tap net_name candidates patch_pins
    if {[llength $choice] <= $index} {
        lappend choice 0
    }
    if {[lindex $choice $index] >= [llength $candidates]} {
        set net [$block findNet $net_name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        lappend eco_rerouted $net_name
        puts "eco: tap $index routes $net_name again whole"
        incr index
        continue
    }
    lassign [lindex $candidates [lindex $choice $index]] load_inst load_pin
    set net [odb::dbNet_create $block eco_tap_$index]
    foreach entry [concat [list [list $load_inst $load_pin]] $patch_pins] {
        lassign $entry inst_name pin
        set iterm [[$block findInst $inst_name] findITerm $pin]
        $iterm disconnect
        $iterm connect $net
    }
    lappend eco_rerouted [$net getName]
    dict set tap_parents [$net getName] $net_name
    dict set tap_pins $load_inst/$load_pin $index
    puts "eco: tap $index joins $net_name at $load_inst/$load_pin"
    incr index
}

# Held nets
proc hold_net {net} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set special [odb::dbSWire_create $net ROUTED]
        set shapes [odb::dbWireShapeItr]
        set shape [odb::dbShape]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set box [$via getBBox]
                odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] \
                    [expr {[$shape yMin] - [$box yMin]}] NONE
            } else {
                odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                    [$shape xMax] [$shape yMax] NONE
            }
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
}

set held 0
foreach sig_type {CLOCK SIGNAL} {
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] ne $sig_type || [$net getName] in $eco_rerouted} {
            continue
        }
        hold_net $net
        incr held
    }
}
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getName] ni $eco_rerouted} {
        hold_net $net
        incr held
    }
}
puts "eco: $held nets held, [llength $eco_rerouted] to route"

# Routing on the lowest layers that the patch needs
set_routing_layers -signal $eco_signal_layers
global_route -congestion_report_file $out/congestion.rpt
lassign [split $eco_signal_layers -] bottom_layer top_layer
set access [catch {
    detailed_route \
        -output_drc $out/route_drc.rpt \
        -bottom_routing_layer $bottom_layer \
        -top_routing_layer $top_layer
} message]

# Rules broken by the patch
# A tap's pin lies under its own net's wires, which this session holds as
# another net, so a short between the two and a minimum area of that net's
# shape on the pin are no faults: the tap joins the net again. Any other
# broken rule next to a tap moves that tap to its next load pin.
set faults 0
set moved {}
set text {}
if {$access} {
    # A load pin that the held wires of its own net shut in. The router names
    # it in its log alone, which the stage writes as it goes.
    if {$message ne "DRT-0073" || ![dict size $tap_pins]} {
        error $message
    }
    incr faults
    set log $::env(LEVEL_BUILD)/logs/metal_eco_route.log
    set handle [open $log]
    set text [read $handle]
    close $handle
    foreach {- inst_name pin} [regexp -all -inline {No access point for (\S+)/(\S+) } $text] {
        if {[dict exists $tap_pins $inst_name/$pin]} {
            lappend moved [dict get $tap_pins $inst_name/$pin]
            puts "eco: no access point for $inst_name/$pin"
        }
    }
    if {![llength $moved]} {
        error "eco: $message on a pin that is no tap's"
    }
    set text {}
} else {
    set handle [open $out/route_drc.rpt]
    set text [read $handle]
    close $handle
}
foreach {- type nets} [regexp -all -inline {violation type: ([^\n]+)\n\s*srcs: ([^\n]*)} $text] {
    set names [lmap source $nets {regsub {^net:} $source {}}]
    set taps [lsearch -all -inline $names eco_tap_*]
    set others [lsearch -all -inline -not $names eco_tap_*]
    set parents [lmap tap $taps {dict get $tap_parents $tap}]
    set joined 0
    if {$type eq "Short" && [llength $taps] && [llength $others] && [lsort -unique $others] eq [lsort -unique $parents]} {
        set joined 1
    }
    if {$type eq "Min Area" && ![llength $taps] && [llength $others] == 1 \
            && [lindex $others 0] in [dict values $tap_parents]} {
        set joined 1
    }
    if {$joined} {
        continue
    }
    incr faults
    puts "eco: $type between [join $names {, }]"
    foreach tap $taps {
        set index [string range $tap 8 end]
        if {$index ni $moved} {
            lappend moved $index
        }
    }
}

set handle [open $out/route_attempts.rpt a]
puts $handle "attempt $attempt: taps at [join [dict keys $tap_pins] {, }], $faults rules broken"
close $handle
set handle [open $out/route_status w]
if {!$faults} {
    puts $handle clean
    close $handle
    write_def $out/routed.def
    puts "eco: the patch is routed clean in attempt $attempt"
    exit
}
puts $handle faults
close $handle
foreach index $moved {
    lset choice $index [expr {[lindex $choice $index] + 1}]
}
if {![llength $moved] || $attempt >= $eco_route_attempts} {
    error "eco: $faults rules broken by the patch in attempt $attempt"
}
set handle [open $out/tap_choice.tcl w]
puts $handle "set attempt $attempt"
puts $handle "set choice {$choice}"
puts $handle "set last_moved {$moved}"
close $handle
puts "eco: $faults rules broken in attempt $attempt, taps [join $moved {, }] move on"
