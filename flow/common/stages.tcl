# Corners, reports and tool hooks for the stages from the clock tree on

# Several corners in one session
proc load_corners {checkpoint corners} {
    read_db $::build/$checkpoint.odb
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [concat $::env(LIBS_$corner) [extra_libs $corner]] {
            read_liberty -corner $corner $lib
        }
    }
}

# Constraints once the tree is built
# The port budgets then count from the mean clock arrival, and reading the SDC
# again sources the platform's wire values, so the clock layer is set after it.
proc read_built_constraints {sdc} {
    set ::clock_tree_built 1
    read_constraints $sdc
    set_wire_rc -clock -layer $::clock_wire_layer
}

# Slack of each corner, with the paths that bound it
# The summary gives the worst slack over all path groups and names its group,
# since the timer lists the groups in no order of slack. Latency is reported
# for each corner alone. The skew report would also count the clock gate's
# early clock pin, which is no register.
proc report_corners {stage corners} {
    set reports $::build/reports
    file mkdir $reports
    set summary [open $reports/${stage}_slack.rpt w]
    foreach corner $corners {
        foreach {check delay} {setup max hold min} {
            with_output_to_variable text [list report_checks -path_delay $delay -scenes $corner -format slack_only]
            set worst {}
            set worst_group none
            foreach {line group slack} [regexp -all -inline -line {^(\S.*\S)\s+(-?[0-9.]+)$} $text] {
                if {$worst eq {} || $slack < $worst} {
                    set worst $slack
                    set worst_group [string trim $group]
                }
            }
            if {$worst eq {}} {
                set worst none
            }
            puts $summary "$corner $check $worst $worst_group"
            report_checks -path_delay $delay -scenes $corner -group_path_count 5 -fields {fanout cap slew} -digits 1 \
                > $reports/${stage}_${check}_$corner.rpt
        }
    }
    with_output_to_variable text {report_tns -max -digits 1}
    puts $summary [string trim $text]
    with_output_to_variable text {report_tns -min -digits 1}
    puts $summary [string trim $text]
    with_output_to_variable text {report_design_area}
    puts $summary [string trim $text]
    close $summary

    foreach corner $corners {
        report_clock_latency -scenes $corner -digits 1 > $reports/${stage}_latency_$corner.rpt
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt

    set summary [open $reports/${stage}_slack.rpt]
    puts [read $summary]
    close $summary
}

# Tool settings that OpenROAD lacks
# A stage may source a hook of the same name from FLOW_HOOKS, which the make
# include of the tools sets. Without it the stage runs on OpenROAD's commands alone.
proc source_hook {stage} {
    if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)/$stage.tcl]} {
        uplevel #0 [list source $::env(FLOW_HOOKS)/$stage.tcl]
    }
}

# Hold repair, with the layout tool's own settings for it from the repair hook
proc repair_hold {margin} {
    set ::hold_repair_options {}
    source_hook repair
    repair_timing -hold -hold_margin $margin {*}$::hold_repair_options
}

# Power recovery above a setup floor
# The repair takes its whole pass back when one endpoint ends under the
# margin. With threshold swaps the top's pass was taken back at every margin
# from 25 to 40 ps, since a swap moves a path by a whole step, while sizing
# alone stood at 25 ps. A pass without swaps follows one that did not stand.
proc recover_power_above {margin} {
    set area [rsz::design_area]
    foreach options {{} -skip_vt_swap} {
        repair_timing -recover_power 100 -setup_margin $margin {*}$options
        if {[rsz::design_area] < $area} {
            puts "power recovery: kept at a setup margin of $margin ps [expr {[llength $options] ? "without" : "with"}] threshold swaps"
            return
        }
    }
    puts "power recovery: nothing kept at a setup margin of $margin ps"
}
