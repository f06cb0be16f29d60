# azalea_cpr metal-only ECO, part 3: the patch's wires back into the patched design
# Each routed net of the scratch session replaces its entry in the patched
# DEF, and each tap's wires are added to the net that it joins. The result is
# read into a database of its own, which the final stage then reads.

source flow/common/setup.tcl

set out $build/eco
source $out/nets.tcl
set handle [open $out/route_status]
if {[string trim [read $handle]] ne "clean"} {
    error "eco: the scratch session did not route the patch clean"
}
close $handle

# A DEF's text, the bounds of its NETS section and the entries in it by name
proc net_entries {file} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    if {![regexp -indices {\nNETS \d+ ;\n} $text start] || ![regexp -indices {\nEND NETS\n} $text end]} {
        error "eco: $file has no NETS section"
    }
    set body [string range $text [expr {[lindex $start 1] + 1}] [lindex $end 0]]
    set entries [dict create]
    set entry {}
    foreach line [split [string trimright $body \n] \n] {
        if {$entry eq {} && ![regexp {^\s*- (\S+)} $line -> name]} {
            error "eco: $file: unexpected line in NETS: $line"
        }
        append entry $line \n
        if {[regexp {;\s*$} $line]} {
            dict set entries $name [string trimright $entry \n]
            set entry {}
        }
    }
    return [list $text $start $end $entries]
}

# A DEF's VIAS section
proc vias_of {text} {
    if {![regexp {\nVIAS \d+ ;\n.*?\nEND VIAS\n} $text section]} {
        return {}
    }
    return $section
}

lassign [net_entries $out/patched.def] text start end patched
lassign [net_entries $out/routed.def] - - - routed

proc routing_of {entry} {
    if {![regexp -indices {\+ ROUTED } $entry found]} {
        return {}
    }
    set routing [string range $entry [lindex $found 1] end]
    return [string trimright [regsub {;\s*$} $routing {}]]
}

# Taps whose nets the scratch session routed again whole
set choice {}
if {[file exists $out/tap_choice.tcl]} {
    source $out/tap_choice.tcl
}
set whole {}
set index 0
foreach tap $eco_taps {
    if {$index < [llength $choice] && [lindex $choice $index] >= [llength [lindex $tap 1]]} {
        lappend whole $index
        lappend eco_rerouted [lindex $tap 0]
    }
    incr index
}

set spliced 0
foreach name $eco_rerouted {
    if {[string match eco_tap_* $name]} {
        continue
    }
    set entry [dict get $routed $name]
    if {[regexp -all {\( } [lindex [split $entry +] 0]] < 2} {
        # A tie net whose every spare went into the patch keeps its TIELO alone.
        continue
    }
    if {[routing_of $entry] eq {}} {
        error "eco: the scratch session left $name unrouted"
    }
    set routing [routing_of [dict get $routed $name]]
    # Wires that the patched DEF still holds for a net routed again whole go.
    set entry [dict get $patched $name]
    if {[regexp -indices {\+ ROUTED } $entry found]} {
        set entry [string range $entry 0 [expr {[lindex $found 0] - 1}]]
    }
    set entry [string trimright [regsub {;\s*$} $entry {}]]
    dict set patched $name "$entry\n      + ROUTED $routing ;"
    incr spliced
}
set index 0
foreach tap $eco_taps {
    if {$index in $whole} {
        incr index
        continue
    }
    set net_name [lindex $tap 0]
    set routing [routing_of [dict get $routed eco_tap_$index]]
    if {$routing eq {}} {
        error "eco: the scratch session left tap $index unrouted"
    }
    set entry [dict get $patched $net_name]
    if {[routing_of $entry] eq {}} {
        error "eco: $net_name has no wires to join"
    }
    set entry [string trimright [regsub {;\s*$} $entry {}]]
    dict set patched $net_name "$entry\n      NEW $routing ;"
    incr index
}

set body [join [dict values $patched] \n]
set merged "[string range $text 0 [lindex $start 1]]$body\n[string range $text [expr {[lindex $end 0] + 1}] end]"

# The router may have made vias of its own, so the scratch session's via list
# replaces the patched one, which it contains.
set handle [open $out/routed.def]
set routed_vias [vias_of [read $handle]]
close $handle
set patched_vias [vias_of $merged]
if {$patched_vias ne {} && $routed_vias ne {}} {
    set position [string first $patched_vias $merged]
    set merged [string replace $merged $position [expr {$position + [string length $patched_vias] - 1}] $routed_vias]
}
set handle [open $out/spliced.def w]
puts -nonewline $handle $merged
close $handle
puts "eco: $spliced nets and $index taps spliced"

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(EXTRA_LEFS)] {
    read_lef $lef
}
read_def $out/spliced.def
save_checkpoint 7_eco
