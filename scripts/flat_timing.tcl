# Flat timing of the top with every copy of its hardened blocks, at the slow and fast corners

set corners {SS FF}
set failed 0
set checks $::env(LEVEL_BUILD)/checks
set prefix $checks/$::env(LEVEL_STAGE)_flat_timing
file mkdir $checks

# One session a corner
# Each corner is timed in a session of its own, as the sign-off does. With
# both corners loaded, the port budgets at FF, which count from the mean
# clock arrival, came out a few ps off.
set results {}
foreach corner $corners {
    set log ${prefix}_$corner.log
    set ::env(FLAT_CORNER) $corner
    set ::env(FLAT_DATA) ${prefix}_$corner.data
    file delete $::env(FLAT_DATA)
    if {[catch {exec [info nameofexecutable] -threads [thread_count] -no_splash -exit \
            [file join [file dirname [info script]] flat_timing_corner.tcl] > $log 2>@1}]} {
        error "flat_timing: the $corner session failed, see $log"
    }

    set file [open $::env(FLAT_DATA)]
    set lines [split [string trim [read $file]] \n]
    close $file
    if {[lindex $lines end] ne "done"} {
        error "flat_timing: $::env(FLAT_DATA) is cut short"
    }
    foreach line [lrange $lines 0 end-1] {
        set kind [lindex $line 0]
        switch -- $kind {
            level - note {
                if {$corner eq [lindex $corners 0] || $kind eq "note"} {
                    dict lappend results $kind [lrange $line 1 end]
                }
            }
            center_in - center_out - tile_to_tile - flat {
                if {[llength $line] != 6} {
                    error "flat_timing: unparsed line in $::env(FLAT_DATA): $line"
                }
                lassign $line kind inst delay slack start end
                dict set results $kind $inst $corner $delay [list $slack $start $end]
            }
            default {
                error "flat_timing: unparsed line in $::env(FLAT_DATA): $line"
            }
        }
    }
}

set report [open $prefix.rpt w]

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

# Worst path of a tile and corner, as slack, startpoint and endpoint, or empty
proc worst_path {kind inst corner delay} {
    if {![dict exists $::results $kind $inst $corner $delay]} {
        return {}
    }
    dict get $::results $kind $inst $corner $delay
}

proc format_slack {value} {
    expr {$value eq "" ? "none" : [format %.1f [lindex $value 0]]}
}

# The smaller slack of a tile's paths into and out of the center
proc center_path {inst corner delay} {
    set in [worst_path center_in $inst $corner $delay]
    set out [worst_path center_out $inst $corner $delay]
    expr {[lindex $in 0] < [lindex $out 0] ? $in : $out}
}

foreach level [dict get $results level] {
    lassign $level design stage source clock_tree
    say "flat_timing: $design at $stage, parasitics $source, clock tree $clock_tree"
}
set top [lindex [dict get $results level] 0 0]
set blocks [lsort -dictionary [dict keys [dict get $results center_in]]]

# Summary through the center
say ""
say "Worst slack through the center (ps), into the center or out of it"
say [format "%-10s %10s %10s %10s %10s" Tile "Setup SS" "Hold SS" "Setup FF" "Hold FF"]
foreach inst $blocks {
    set row [list $inst]
    foreach corner $corners {
        foreach delay {max min} {
            lappend row [format_slack [center_path $inst $corner $delay]]
        }
    }
    say [format "%-10s %10s %10s %10s %10s" {*}$row]
}

# Each corner by direction
foreach corner $corners {
    say ""
    say "$corner  paths through the center (ps)"
    say [format "%-10s %9s %9s %9s %9s %14s %14s" Tile "Setup in" "Setup out" "Hold in" "Hold out" \
        "Link setup" "Link hold"]
    foreach inst $blocks {
        set row [list $inst]
        foreach delay {max min} {
            foreach kind {center_in center_out} {
                lappend row [format_slack [worst_path $kind $inst $corner $delay]]
            }
        }
        foreach delay {max min} {
            lappend row [format_slack [worst_path tile_to_tile $inst $corner $delay]]
        }
        say [format "%-10s %9s %9s %9s %9s %14s %14s" {*}$row]
    }
    say ""
    foreach inst $blocks {
        foreach {delay check} {max setup min "hold "} {
            set value [center_path $inst $corner $delay]
            say "  $inst $check [lindex $value 1] -> [lindex $value 2]"
        }
    }
}

# Results
say ""
foreach corner $corners {
    foreach inst $blocks {
        foreach {delay check} {max setup min hold} {
            foreach kind {center_in center_out} {
                set value [worst_path $kind $inst $corner $delay]
                result [expr {[lindex $value 0] >= 0}] "${kind}_$check $inst $corner" "[format_slack $value] ps"
            }
            set value [worst_path tile_to_tile $inst $corner $delay]
            if {$value ne ""} {
                result [expr {[lindex $value 0] >= 0}] "tile_to_tile_$check $inst $corner" \
                    "[format_slack $value] ps, [lindex $value 1] -> [lindex $value 2]"
            }
        }
    }
    foreach {delay check} {max setup min hold} {
        set value [worst_path flat $top $corner $delay]
        if {$value eq ""} {
            error "flat_timing: no flat $check path at $corner"
        }
        result [expr {[lindex $value 0] >= 0}] "flat_$check $top $corner" \
            "[format_slack $value] ps, [lindex $value 1] -> [lindex $value 2]"
    }
}

if {[dict exists $results note]} {
    foreach note [dict get $results note] {
        say "note: [lindex $note 0]"
    }
}
say "flat_timing $top: [expr {$failed ? "$failed failed" : "all passed"}]"
close $report
exit [expr {$failed ? 1 : 0}]
