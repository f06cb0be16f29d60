# Views, constraints and checkpoints for the stage scripts of both levels

set design $::env(DESIGN_NAME)
set build $::env(LEVEL_BUILD)
set flow_common [file dirname [info script]]

source $flow_common/checks.tcl

# Libraries of one corner, the slow one unless CORNER names another
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]

# A level's extra libraries may differ by corner (EXTRA_LIBS_SS and so on);
# where they don't, EXTRA_LIBS serves every corner.
proc extra_libs {corner} {
    if {[info exists ::env(EXTRA_LIBS_$corner)]} {
        return $::env(EXTRA_LIBS_$corner)
    }
    return $::env(EXTRA_LIBS)
}

proc read_libraries {} {
    foreach lib [concat $::env(LIBS_$::corner) [extra_libs $::corner]] {
        read_liberty $lib
    }
}

proc read_netlist {netlist} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(EXTRA_LEFS)] {
        read_lef $lef
    }
    read_libraries
    read_verilog $netlist
    link_design $::design
}

proc load_checkpoint {name} {
    read_db $::build/$name.odb
    read_libraries
}

proc save_checkpoint {name} {
    write_db $::build/$name.odb
    write_def $::build/$name.def
}

# Constraints
# Every object query in the SDC must find something. A name that matches nothing
# would otherwise pass with a warning and leave its paths unconstrained.
proc strict_query {query words} {
    set options {}
    set patterns {}
    for {set i 0} {$i < [llength $words]} {incr i} {
        set word [lindex $words $i]
        if {$word in {-of_objects -filter -hsc}} {
            lappend options $word [lindex $words [incr i]]
        } elseif {[string match -* $word]} {
            lappend options $word
        } else {
            lappend patterns {*}$word
        }
    }
    if {"-of_objects" ni $options} {
        foreach pattern $patterns {
            if {![llength [sdc_$query -quiet {*}$options $pattern]]} {
                error "SDC: $query $pattern matches nothing"
            }
        }
    }
    return [sdc_$query {*}$words]
}

proc read_constraints {sdc} {
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach query $queries {
        rename $query sdc_$query
        proc $query {args} "strict_query $query \$args"
    }
    set failed [catch {read_sdc $sdc} message]
    foreach query $queries {
        rename $query {}
        rename sdc_$query $query
    }
    if {$failed} {
        error $message
    }

    source $::env(RC_TCL)
    set_dont_use $::env(DONT_USE_CELLS)
}
