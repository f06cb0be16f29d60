# Flat timing of the top with every copy of its hardened blocks, at the corner FLAT_CORNER

set corner $::env(FLAT_CORNER)
set data [open $::env(FLAT_DATA) w]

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
        puts $data [list level $design $stage $source $clock_tree]
        if {![string match built* $clock_tree]} {
            set tree_built 0
        }
    }
}

# Libraries and netlists
# The blocks come in as their netlists, so their timing views must not be read.
define_corners $corner
foreach lib [concat $::env(LIBS_$corner) $::env(FLAT_MACRO_LIBS)] {
    read_liberty -corner $corner $lib
}
foreach level $levels {
    read_verilog [dict get $level netlist]
}
link_design -hier $top

# Parasitics, one file for each copy of a block
read_spef -corner $corner [dict get [lindex $levels 0] spef]
set blocks {}
foreach level [lrange $levels 1 end] {
    set master [dict get $level design]
    set copies [lsort -dictionary [lmap inst [get_cells -filter "ref_name == $master" *] {get_full_name $inst}]]
    if {![llength $copies]} {
        error "flat_timing: $top has no instance of $master"
    }
    foreach inst $copies {
        read_spef -corner $corner -path $inst [dict get $level spef]
        lappend blocks $inst
    }
}
set unannotated $::env(LEVEL_BUILD)/checks/$::env(LEVEL_STAGE)_unannotated_$corner.txt
report_parasitic_annotation -report_unannotated > $unannotated
set file [open $unannotated]
set text [read $file]
close $file
if {![regexp {Found (\d+) unannotated drivers} $text -> count]} {
    error "flat_timing: no count of unannotated drivers in $unannotated"
}
if {$count} {
    puts $data [list note "$corner: $count drivers have no parasitics, listed in $unannotated"]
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
    puts $data [list note "$corner: clocks are ideal, since not every level has its clock tree"]
}

# Worst path of those that the options select, as slack, startpoint and endpoint
proc worst {delay args} {
    set ends [find_timing_paths {*}$args -path_delay $delay -scenes $::corner -sort_by_slack]
    if {![llength $ends]} {
        return {}
    }
    set end [lindex $ends 0]
    list [get_property $end slack] [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]
}

proc record {name inst delay value} {
    puts $::data [list $name $inst $delay {*}$value]
}

# Paths through the center
# Costs leave each tile's cost_out registers for the center's registers, and
# phases come back from the center into the tiles' phase_* input registers.
set center [get_cells $::env(FLAT_CENTER)]
if {![llength $center]} {
    error "flat_timing: $::env(FLAT_CENTER) matches no cell"
}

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
    foreach delay {max min} {
        set in [worst $delay -through $costs -to $center]
        set out [worst $delay -from $center -through $phases]
        if {$in eq "" || $out eq ""} {
            error "flat_timing: $inst has no $delay path to or from the center at $corner"
        }
        record center_in $inst $delay $in
        record center_out $inst $delay $out
        set link [worst $delay -from $cells -through $others]
        if {$link ne ""} {
            record tile_to_tile $inst $delay $link
        }
    }
}

# Whole design
foreach delay {max min} {
    set value [worst $delay]
    if {$value eq ""} {
        error "flat_timing: no constrained path at $corner"
    }
    record flat $top $delay $value
}

puts $data done
close $data
