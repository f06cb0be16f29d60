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
