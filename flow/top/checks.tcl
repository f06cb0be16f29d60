# Constraint check of the top once its clock tree is built

# With the port budgets on a reference pin, the timer lists the input ports
# that no logic reads (the unused APB address, data, strobe and protection
# bits) as unconstrained endpoints. They start no path and sign-off's own
# check passes them, so they are set aside here. Any other endpoint stops
# the stage.
proc check_constrained_top {} {
    with_output_to_variable report {
        check_setup -verbose -unconstrained_endpoints
    }
    set unread {}
    set open {}
    foreach {line name} [regexp -all -inline -line {^\s+(\S+)\s*$} $report] {
        set port [get_ports -quiet $name]
        set loads {}
        if {[llength $port]} {
            set net [get_nets -quiet -of_objects $port]
            if {[llength $net]} {
                set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
            }
        }
        if {[llength $port] && [get_property $port direction] eq "input" && ![llength $loads]} {
            lappend unread $name
        } else {
            lappend open $name
        }
    }
    if {[llength $open]} {
        puts $report
        error "timing: [llength $open] unconstrained endpoints, such as [lindex $open 0]"
    }
    puts "timing: every endpoint is constrained, [llength $unread] unread inputs set aside"
}

# Worst slack of every path group at each corner
proc report_groups {stage corners} {
    set report [open $::build/reports/${stage}_groups.rpt w]
    foreach corner $corners {
        foreach {check delay} {setup max hold min} {
            with_output_to_variable text {
                report_checks -path_delay $delay -scenes $corner -format slack_only
            }
            foreach {line group slack} [regexp -all -inline -line {^(\S.*\S)\s+(-?[0-9.]+)$} $text] {
                puts $report "$corner $check [string trim $group] $slack"
            }
        }
    }
    close $report
}

# Pins over the slew or capacitance limits, read from the timer's report.
# A line of the report that names no pin is not a violator; a violator line
# that does not parse stops the stage, so that none is missed.
proc electrical_violators {} {
    with_output_to_variable text {
        report_check_types -max_slew -max_capacitance -max_fanout -violators
    }
    set pins {}
    foreach line [split $text \n] {
        if {![string match *VIOLATED* $line]} {
            continue
        }
        if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)$} $line -> pin]} {
            error "electrical: unparsed violator line: $line"
        }
        lappend pins $pin
    }
    return [lsort -unique $pins]
}

# Extraction of the routed wires, read for each corner
proc read_routed_parasitics {spef corners} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $spef
    foreach corner $corners {
        read_spef -corner $corner $spef
    }
}

# Closing round for the electrical limits on the routed wires
# repair_design leaves a net whose driver is a block's output pin as it is
# (RSZ-9430). In the first base of release 1.2 one such net, 160 um from
# tile 7 to a register of the phase network, read 0.321 ns at SS on this
# extraction and 0.3225 ns in sign-off, against the library's 0.32 ns. After
# the last detailed route, every net that a block drives, with a cell's input
# pin above that limit less the closing margin, gets one buffer at the block's
# pin, so that the block drives only the buffer's input. Nets that cells drive
# keep their repair: a buffer behind a strong driver only slows them. The
# buffers are placed, the changed nets routed, and the limits are checked
# again on a new extraction; a pin still over a limit stops the stage.
proc close_electrical {spef corners} {
    set bottom_layer [lindex [split $::signal_layers -] 0]
    set top_layer [lindex [split $::signal_layers -] 1]
    read_routed_parasitics $spef $corners
    set block [ord::get_db_block]
    set masters {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            dict set masters [[$inst getMaster] getName] 1
        }
    }
    set bound [expr {$::max_slew_ps * (1.0 - $::closing_slew_margin / 100.0)}]
    set nets [dict create]
    set checked 0
    foreach master [dict keys $masters] {
        foreach driver [get_pins -of_objects [get_cells -filter "ref_name == $master" *] -filter "direction == output"] {
            set net [get_nets -quiet -of_objects $driver]
            if {$net eq ""} {
                continue
            }
            incr checked
            foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
                if {[dict exists $masters [get_property [get_cells -of_objects $load] ref_name]]} {
                    continue
                }
                set slew [get_property $load slew_max]
                if {$slew > $bound} {
                    dict set nets [get_full_name $net] [list [get_full_name $load] $slew [get_full_name $driver]]
                }
            }
        }
    }
    puts "electrical: [dict size $nets] of $checked nets that blocks drive reach a cell's input above\
        [format %.0f $bound] ps ($::closing_slew_margin % under the limit)"
    if {[dict size $nets]} {
        set units [$block getDbUnitsPerMicron]
        remove_fillers
        global_route -start_incremental
        dict for {name entry} $nets {
            lassign $entry load slew driver_name
            set driver {}
            foreach iterm [[$block findNet $name] getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver $iterm
                }
            }
            lassign [$driver getAvgXY] found x y
            if {!$found} {
                error "electrical: the driver of net $name has no pin shape"
            }
            set buffer [insert_buffer -net $name -buffer_cell $::closing_buffer \
                -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
                -buffer_name closing_buf -net_name closing_net]
            puts [format "electrical: %s drives net %s from %s, %.1f ps at %s" \
                [get_full_name $buffer] $name $driver_name $slew $load]
        }
        detailed_placement
        global_route -end_incremental
        check_placement -verbose
        filler_placement $::fill_cells
        global_connect
        check_placement -verbose
        check_supplies
        detailed_route \
            -output_drc $::build/reports/eco_closing_drc.rpt \
            -bottom_routing_layer $bottom_layer \
            -top_routing_layer $top_layer
        set antenna_nets [check_antennas -report_file $::build/reports/eco_closing_antenna.rpt]
        if {$antenna_nets} {
            error "antenna: $antenna_nets nets break the rules"
        }
        read_routed_parasitics $spef $corners
    }
    set pins [electrical_violators]
    if {[llength $pins]} {
        report_check_types -max_slew -max_capacitance -max_fanout -violators
        error "electrical: [llength $pins] pins over a limit after the closing round, such as [lindex $pins 0]"
    }
    puts "electrical: no pin over a limit after the closing round"
}
