# Clock skew and insertion delay of a level, its early input registers and its hardened blocks' spread

source flow/common/setup.tcl
source flow/common/stages.tcl
source $::env(LEVEL_FLOW)/settings.tcl

set stage $::env(LEVEL_STAGE)
set corners {SS FF}
set clock_name $::env(CHECK_CLOCK)
set skew_limit $::env(CLOCK_SKEW_LIMIT)
set insertion_limit $::env(CLOCK_INSERTION_LIMIT)
set spread_limit $::env(BLOCK_SPREAD_LIMIT)
set failed 0
set report [open $build/checks/${stage}_clock_tree.rpt w]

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

proc finish {} {
    say "clock_tree $::design $::stage: [expr {$::failed ? "$::failed failed" : "all passed"}]"
    close $::report
    exit [expr {$::failed ? 1 : 0}]
}

# Level as the parasitics step left it
set facts {}
set file [open $build/checks/$stage.parasitics]
foreach line [split [read $file] \n] {
    if {[regexp {^(\w+) (.*)$} $line -> key value]} {
        dict set facts $key $value
    }
}
close $file
foreach key {spef source clock_tree} {
    if {![dict exists $facts $key]} {
        error "clock_tree: $build/checks/$stage.parasitics has no $key"
    }
}
say "clock_tree $design $stage: parasitics [dict get $facts source], clock tree [dict get $facts clock_tree]"

# Input registers clocked early on purpose
# A level whose settings give input_clock_lead has its input registers built
# that far ahead of the rest of its tree. They are held to a window below the
# other registers' mean instead of the skew limit.
set lead_settings [lmap name {input_clock_lead input_lead_ports} {info exists $name}]
if {$lead_settings eq {1 0} || $lead_settings eq {0 1}} {
    error "clock_tree: $::env(LEVEL_FLOW)/settings.tcl sets only one of input_clock_lead and input_lead_ports"
}
set has_lead [expr {$lead_settings eq {1 1}}]

# Nothing to measure before the tree
# Every figure fails then, so a level can't pass on ideal clocks.
set figures {clock_skew clock_insertion}
if {$has_lead} {
    lappend figures input_clock_lead
}
if {[llength $::env(CHECK_BLOCKS)]} {
    lappend figures block_clock_spread block_clock_insertion
}
if {![string match built* [dict get $facts clock_tree]]} {
    foreach corner $corners {
        foreach figure $figures {
            result 0 "$figure $design $corner" "no clock tree at $stage"
        }
    }
    finish
}

load_corners $stage $corners
read_constraints $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
read_spef [dict get $facts spef]

# Midway between early and late arrival of the rising edge, per corner
proc arrival {pin corner} {
    with_output_to_variable text {
        report_arrival -scene $corner -digits 3 $pin
    }
    if {![regexp "\\($::clock_name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "clock_tree: no rising arrival of $::clock_name at [get_full_name $pin] ($corner)"
    }
    expr {($early + $late) / 2.0}
}

# Registers of the level itself
# Macros, hardened blocks among them, are no sinks of this level's tree. The
# timer does not flag the SRAMs as macros, so they are known by their cell, and
# since the flow clocks them ahead of their feeders on purpose they are only
# reported. Spare flip-flops capture nothing until a fix uses one, so they are
# reported apart and left out of the skew.
set clock [lindex [get_clocks $clock_name] 0]
set sinks {}
set srams {}
set spare_flops {}
foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {[get_property [$pin instance] is_macro]} {
        continue
    }
    if {[string match $::env(SRAM_MASTERS) [get_property [$pin instance] ref_name]]} {
        lappend srams $pin
    } elseif {[regexp {^spare_\d+_\d+$} [get_full_name [$pin instance]]]} {
        lappend spare_flops $pin
    } else {
        lappend sinks $pin
    }
}

# Early registers, found from the ports as the clock tree stage finds them
set early {}
if {$has_lead} {
    source flow/common/clock_lead.tcl
    foreach pattern $input_lead_ports {
        if {![llength [get_ports -quiet $pattern]]} {
            error "clock_tree: input_lead_ports pattern $pattern matches no port"
        }
    }
    set registers [port_registers [get_ports $input_lead_ports]]
    if {![llength $registers]} {
        error "clock_tree: no register behind the ports $input_lead_ports"
    }
    set sink_names [lmap pin $sinks {get_full_name $pin}]
    foreach pin [get_pins [lmap register $registers {string cat $register /CLK}]] {
        set name [get_full_name $pin]
        if {$name ni $sink_names} {
            error "clock_tree: input register pin $name is no $clock_name register of $design"
        }
        dict set early $name [get_full_name [$pin instance]]
    }
    say [format "%s: %d input registers behind %s, clocked %g ps early" \
        $design [dict size $early] $input_lead_ports $input_clock_lead]
}

set own_arrival {}
set other_arrival {}
set early_arrival {}
foreach corner $corners {
    set times {}
    set other_times {}
    foreach pin $sinks {
        set time [arrival $pin $corner]
        lappend times $time
        set name [get_full_name $pin]
        if {[dict exists $early $name]} {
            dict set early_arrival $name $corner $time
        } else {
            lappend other_times $time
        }
    }
    set earliest [tcl::mathfunc::min {*}$times]
    set latest [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    dict set own_arrival $corner $mean
    say [format "%s %s: %d registers, arrival %.1f to %.1f ps, mean %.1f ps" \
        $design $corner [llength $sinks] $earliest $latest $mean]
    if {[llength $srams]} {
        set sram_times [lmap pin $srams {arrival $pin $corner}]
        say [format "%s %s: %d SRAM clock pins, arrival %.1f to %.1f ps, %.1f to %.1f ps ahead of the registers' mean" \
            $design $corner [llength $srams] [tcl::mathfunc::min {*}$sram_times] [tcl::mathfunc::max {*}$sram_times] \
            [expr {$mean - [tcl::mathfunc::max {*}$sram_times]}] [expr {$mean - [tcl::mathfunc::min {*}$sram_times]}]]
    }
    if {[llength $spare_flops]} {
        set spare_times [lmap pin $spare_flops {arrival $pin $corner}]
        say [format "%s %s: %d spare flip-flops, arrival %.1f to %.1f ps, %+.1f to %+.1f ps from the registers' mean" \
            $design $corner [llength $spare_flops] [tcl::mathfunc::min {*}$spare_times] [tcl::mathfunc::max {*}$spare_times] \
            [expr {[tcl::mathfunc::min {*}$spare_times] - $mean}] [expr {[tcl::mathfunc::max {*}$spare_times] - $mean}]]
    }
    set skew [expr {$latest - $earliest}]
    set skew_scope ""

    # Other registers, and the early ones against their mean
    if {$has_lead} {
        set other_earliest [tcl::mathfunc::min {*}$other_times]
        set other_latest [tcl::mathfunc::max {*}$other_times]
        set other_mean [expr {[tcl::mathop::+ {*}$other_times] / [llength $other_times]}]
        dict set other_arrival $corner $other_mean
        say [format "%s %s: %d other registers, arrival %.1f to %.1f ps, mean %.1f ps" \
            $design $corner [llength $other_times] $other_earliest $other_latest $other_mean]
        set early_times [lmap name [dict keys $early] {dict get $early_arrival $name $corner}]
        set early_earliest [tcl::mathfunc::min {*}$early_times]
        set early_latest [tcl::mathfunc::max {*}$early_times]
        set early_mean [expr {[tcl::mathop::+ {*}$early_times] / [llength $early_times]}]
        say [format "%s %s: %d input registers, arrival %.1f to %.1f ps, %.1f to %.1f ps ahead of the others' mean, %.1f ps on average" \
            $design $corner [llength $early_times] $early_earliest $early_latest \
            [expr {$other_mean - $early_latest}] [expr {$other_mean - $early_earliest}] [expr {$other_mean - $early_mean}]]
        set skew [expr {$other_latest - $other_earliest}]
        set skew_scope [format " over the %d other registers, input registers left out" [llength $other_times]]
    }

    result [expr {$skew <= $skew_limit}] "clock_skew $design $corner" \
        [format "%.1f ps%s, limit %g ps" $skew $skew_scope $skew_limit]
    result [expr {$latest <= $insertion_limit}] "clock_insertion $design $corner" \
        [format "%.1f ps, limit %g ps" $latest $insertion_limit]
    if {!$has_lead} {
        continue
    }

    # An early register may come up to half the skew limit past its intended lead.
    set window [expr {$input_clock_lead + $skew_limit / 2.0}]
    set outside 0
    foreach time $early_times {
        if {$time > $other_mean || $time < $other_mean - $window} {
            incr outside
        }
    }
    result [expr {!$outside}] "input_clock_lead $design $corner" \
        [format "%.1f to %.1f ps ahead of the others' mean, %d of %d outside 0 to %.1f ps (lead %g ps)" \
            [expr {$other_mean - $early_latest}] [expr {$other_mean - $early_earliest}] \
            $outside [llength $early_times] $window $input_clock_lead]
}

# Early registers by name
if {$has_lead} {
    say ""
    set line [format %-40s "Input register, lead $input_clock_lead ps"]
    foreach corner $corners {
        append line [format " %9s %9s" "$corner ps" "Ahead ps"]
    }
    say $line
    foreach name [lsort -dictionary [dict keys $early]] {
        set line [format %-40s [dict get $early $name]]
        foreach corner $corners {
            set time [dict get $early_arrival $name $corner]
            append line [format " %9.1f %9.1f" $time [expr {[dict get $other_arrival $corner] - $time}]]
        }
        say $line
    }
}

# Hardened blocks
# A block's registers see the clock at its pin plus the tree inside it, which
# its timing view gives as the clock tree path of that pin.
if {![llength $::env(CHECK_BLOCKS)]} {
    finish
}

# Tree inside a block, at the slew that its clock pin sees
proc lookup {text at slew} {
    set group [string range $text $at end]
    if {![regexp {cell_rise *\( *"?(\w+)"? *\) *\{[^v]*values *\(([^)]*)\)} $group -> template values]} {
        error "clock_tree: clock tree path without a cell_rise table"
    }
    set values [regexp -all -inline {[-0-9.eE+]+} $values]
    if {$template eq "scalar"} {
        return [lindex $values 0]
    }
    if {![regexp "lu_table_template *\\( *\"?$template\"? *\\) *\\{(\[^\}\]*)\\}" $text -> body]
            || ![regexp {variable_1 *: *input_net_transition} $body]
            || ![regexp {index_1 *\(([^)]*)\)} $body -> index]} {
        error "clock_tree: template $template is not a table over input slew"
    }
    set index [regexp -all -inline {[-0-9.eE+]+} $index]
    if {[llength $index] != [llength $values] || [llength $index] < 2} {
        error "clock_tree: table of $template has [llength $values] values for [llength $index] slews"
    }
    # Linear between the two nearest points, and along the end segments outside
    set last [expr {[llength $index] - 2}]
    for {set i 0} {$i < $last && $slew > [lindex $index [expr {$i + 1}]]} {incr i} {}
    lassign [lrange $index $i [expr {$i + 1}]] x0 x1
    lassign [lrange $values $i [expr {$i + 1}]] y0 y1
    expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}
}

# The view's earliest and latest register behind the pin, in ps
proc view_latency {master corner pin} {
    set extra $::env(EXTRA_LIBS)
    if {[info exists ::env(EXTRA_LIBS_$corner)]} {
        set extra $::env(EXTRA_LIBS_$corner)
    }
    with_output_to_variable text {
        report_slews -scenes $corner -digits 3 $pin
    }
    if {![regexp {\^ ([-0-9.]+):([-0-9.]+)} $text -> slew_min slew_max]} {
        error "clock_tree: no rising slew at [get_full_name $pin] ($corner)"
    }
    foreach lib $extra {
        set file [open $lib]
        set text [read $file]
        close $file
        if {![regexp "cell *\\( *\"?$master\"? *\\)" $text]} {
            continue
        }
        if {![regexp {time_unit *: *"?1(ps|ns)"?} $text -> unit]} {
            error "clock_tree: no time unit in $lib"
        }
        set scale [expr {$unit eq "ns" ? 1000.0 : 1.0}]
        set latency {}
        foreach kind {min max} slew [list $slew_min $slew_max] {
            set at [string first "${kind}_clock_tree_path" $text]
            if {$at < 0} {
                error "clock_tree: $lib gives no ${kind}_clock_tree_path for $master"
            }
            lappend latency [expr {$scale * [lookup $text $at [expr {$slew / $scale}]]}]
        }
        return $latency
    }
    error "clock_tree: no view of $master among the libraries of $corner"
}

set blocks {}
foreach master $::env(CHECK_BLOCKS) {
    foreach inst [get_cells -quiet -filter "ref_name == $master" *] {
        lappend blocks $inst
    }
}
if {![llength $blocks]} {
    error "clock_tree: no instance of $::env(CHECK_BLOCKS)"
}

foreach corner $corners {
    say ""
    say "$corner        Pin ps  Inside ps  Registers ps"
    set times {}
    set earliest {}
    foreach inst [lsort -dictionary [lmap inst $blocks {get_full_name $inst}]] {
        set master [get_property [get_cells $inst] ref_name]
        set clock_pins [get_pins -of_objects [get_cells $inst] -filter "is_clock == 1"]
        if {[llength $clock_pins] != 1} {
            error "clock_tree: $inst has [llength $clock_pins] clock pins, expected one"
        }
        set pin_arrival [arrival [lindex $clock_pins 0] $corner]
        lassign [view_latency $master $corner [lindex $clock_pins 0]] inside_early inside_late
        set inside [expr {($inside_early + $inside_late) / 2.0}]
        set total [expr {$pin_arrival + $inside}]
        lappend times $total
        set first [expr {$pin_arrival + $inside_early}]
        if {$earliest eq {} || $first < [lindex $earliest 0]} {
            set earliest [list $first $inst]
        }
        say [format "%-10s %7.1f %10.1f %13.1f" $inst $pin_arrival $inside $total]
    }
    set spread [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
    set latest [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    say [format "blocks' registers: mean %.1f ps, %+.1f ps from the mean of %s's own" \
        $mean [expr {$mean - [dict get $own_arrival $corner]}] $design]
    # The earliest register inside a block: its pin plus the view's earliest
    # clock tree path, the first sink of the whole tree where it comes before
    # the SRAMs
    say [format "%s %s: %d blocks, earliest register %.1f ps (%s)" \
        $design $corner [llength $blocks] {*}$earliest]
    result [expr {$spread <= $spread_limit}] "block_clock_spread $design $corner" \
        [format "%.1f ps, limit %g ps" $spread $spread_limit]
    result [expr {$latest <= $insertion_limit}] "block_clock_insertion $design $corner" \
        [format "%.1f ps, limit %g ps" $latest $insertion_limit]
}

finish
