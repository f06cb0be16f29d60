# Flat timing of the top with every copy of its hardened blocks, at the slow and fast corners

set corners {SS FF}
set failed 0
set notes {}
file mkdir $::env(LEVEL_BUILD)/checks
set report [open $::env(LEVEL_BUILD)/checks/$::env(LEVEL_STAGE)_flat_timing.rpt w]

proc say {text} {
    puts $text
    puts $::report $text
}

proc result {ok name text} {
    say "[expr {$ok ? "PASS" : "FAIL"}] $name: $text"
    if {!$ok} {
        incr ::failed
    }
}

proc read_facts {path} {
    if {![file exists $path]} {
        error "flat_timing: $path is missing"
    }
    set facts {}
    set file [open $path]
    foreach line [split [read $file] \n] {
        if {[regexp {^(\w+) (.*)$} $line -> key value]} {
            dict set facts $key $value
        }
    }
    close $file
    foreach key {design stage netlist spef source clock_tree} {
        if {![dict exists $facts $key]} {
            error "flat_timing: $path has no $key"
        }
    }
    return $facts
}

# Levels, the top first
set levels [lmap path $::env(FLAT_LEVELS) {read_facts $path}]
set top [dict get [lindex $levels 0] design]
set tree_built 1
foreach level $levels {
    dict with level {
        say "flat_timing: $design at $stage, parasitics $source, clock tree $clock_tree"
        if {![string match built* $clock_tree]} {
            set tree_built 0
        }
    }
}

# Libraries and netlists
# The blocks come in as their netlists, so their timing views must not be read.
define_corners {*}$corners
foreach corner $corners {
    foreach lib [concat $::env(LIBS_$corner) $::env(FLAT_MACRO_LIBS)] {
        read_liberty -corner $corner $lib
    }
}
foreach level $levels {
    read_verilog [dict get $level netlist]
}
link_design -hier $top

# Parasitics, one file for each copy of a block
read_spef [dict get [lindex $levels 0] spef]
set blocks {}
foreach level [lrange $levels 1 end] {
    set master [dict get $level design]
    set copies [lsort -dictionary [lmap inst [get_cells -filter "ref_name == $master" *] {get_full_name $inst}]]
    if {![llength $copies]} {
        error "flat_timing: $top has no instance of $master"
    }
    foreach inst $copies {
        read_spef -path $inst [dict get $level spef]
        lappend blocks $inst
    }
}
set unannotated $::env(LEVEL_BUILD)/checks/$::env(LEVEL_STAGE)_unannotated.txt
report_parasitic_annotation -report_unannotated > $unannotated
set file [open $unannotated]
set text [read $file]
close $file
if {![regexp {Found (\d+) unannotated drivers} $text -> count]} {
    error "flat_timing: no count of unannotated drivers in $unannotated"
}
if {$count} {
    lappend notes "$count drivers have no parasitics, listed in $unannotated"
}

# Constraints
# Before the tree the clocks stay ideal. Once every level has its tree, the
# port budgets count from the mean arrival, here over the flat registers.
if {$tree_built} {
    set ::clock_tree_built 1
}
read_sdc $::env(SDC_FUNC)
if {$tree_built} {
    set_propagated_clock [all_clocks]
} else {
    lappend notes "clocks are ideal, since not every level has its clock tree"
}

# Worst slack of the paths that the options select, or empty if there are none
proc worst {corner delay args} {
    set ends [find_timing_paths {*}$args -path_delay $delay -scenes $corner -sort_by_slack]
    if {![llength $ends]} {
        return {}
    }
    set end [lindex $ends 0]
    list [get_property $end slack] [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]
}

# Paths through the center
# Costs leave each tile's cost_out registers for the center's registers, and
# phases come back from the center into the tiles' phase_* input registers.
set center [get_cells $::env(FLAT_CENTER)]
if {![llength $center]} {
    error "flat_timing: $::env(FLAT_CENTER) matches no cell"
}

proc format_slack {value} {
    expr {$value eq "" ? "none" : [format %.1f [lindex $value 0]]}
}

foreach corner $corners {
    set rows {}
    foreach inst $blocks {
        set costs [get_pins $inst/cost_out*]
        set phases [get_pins $inst/phase_*]
        set cells [get_cells $inst/*]
        set others {}
        foreach other $blocks {
            if {$other ne $inst} {
                lappend others {*}[get_pins -of_objects [get_cells $other] -filter "direction == input"]
            }
        }
        set row [list $inst]
        foreach delay {max min} {
            set in [worst $corner $delay -through $costs -to $center]
            set out [worst $corner $delay -from $center -through $phases]
            if {$in eq "" || $out eq ""} {
                error "flat_timing: $inst has no $delay path to or from the center at $corner"
            }
            lappend row [expr {[lindex $in 0] < [lindex $out 0] ? $in : $out}]
        }
        foreach delay {max min} {
            lappend row [worst $corner $delay -from $cells -through $others]
        }
        lappend rows $row
    }

    say ""
    say "$corner  paths through the center (ps)"
    say [format "%-10s %12s %12s %20s %20s" Tile Setup Hold "Tile to tile setup" "Tile to tile hold"]
    foreach row $rows {
        lassign $row inst setup hold link_setup link_hold
        say [format "%-10s %12s %12s %20s %20s" $inst [format_slack $setup] [format_slack $hold] \
            [format_slack $link_setup] [format_slack $link_hold]]
    }
    say ""
    foreach row $rows {
        lassign $row inst setup hold
        say "  $inst setup [lindex $setup 1] -> [lindex $setup 2]"
        say "  $inst hold  [lindex $hold 1] -> [lindex $hold 2]"
    }

    foreach row $rows {
        lassign $row inst setup hold link_setup link_hold
        result [expr {[lindex $setup 0] >= 0}] "center_setup $inst $corner" "[format_slack $setup] ps"
        result [expr {[lindex $hold 0] >= 0}] "center_hold $inst $corner" "[format_slack $hold] ps"
        foreach {name value} [list tile_to_tile_setup $link_setup tile_to_tile_hold $link_hold] {
            if {$value ne ""} {
                result [expr {[lindex $value 0] >= 0}] "$name $inst $corner" \
                    "[format_slack $value] ps, [lindex $value 1] -> [lindex $value 2]"
            }
        }
    }

    # Whole design
    foreach {name delay} {flat_setup max flat_hold min} {
        set value [worst $corner $delay]
        if {$value eq ""} {
            error "flat_timing: no constrained path at $corner"
        }
        result [expr {[lindex $value 0] >= 0}] "$name $top $corner" \
            "[format_slack $value] ps, [lindex $value 1] -> [lindex $value 2]"
    }
}

foreach note $notes {
    say "note: $note"
}
say "flat_timing $top: [expr {$failed ? "$failed failed" : "all passed"}]"
close $report
exit [expr {$failed ? 1 : 0}]
